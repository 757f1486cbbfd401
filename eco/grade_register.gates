# ==============================================================================
# grade_register.gates          Gates of the grade register change
# ==============================================================================

# The register file decodes its eight registers from bus_addr[15:3]. Three of
# the partial decodes of that NOR tree, and the idle decode of its state,
# already stand in both grades' release 1.4 netlists and are found by their
# driver. The new gates complete the decode of 0x000F and qualify it by an
# access in the idle state (sel) and by a read (selr).

# Existing nets: name, function of the driver, its input nets
find  z11_8    nor    u_ring_node.bus_addr[8] u_ring_node.bus_addr[9] u_ring_node.bus_addr[10] u_ring_node.bus_addr[11]
find  z7_4     nor    u_ring_node.bus_addr[4] u_ring_node.bus_addr[5] u_ring_node.bus_addr[6] u_ring_node.bus_addr[7]
find  z14_12   nor    u_ring_node.bus_addr[12] u_ring_node.bus_addr[13] u_ring_node.bus_addr[14]
find  idle     nor    u_regfile.state[0] u_regfile.state[1]

# Address decode
gate  h1       nand   A=z11_8 B=z7_4
gate  h2       nand   A=z14_12 B=u_ring_node.bus_addr[3]
gate  hit_high nor    A=h1 B=h2
gate  h3       nand   A=u_ring_node.bus_addr[1] B=u_ring_node.bus_addr[0]
gate  h4       nor    A=h3 B=u_ring_node.bus_addr[15]
gate  h5       nand   A=h4 B=u_ring_node.bus_addr[2]

# Access and read qualifiers
gate  s1       nand   A=u_ring_node.bus_req B=idle
gate  sel      nor    A=h5 B=s1
gate  t1       nor    A=s1 B=u_ring_node.bus_write
gate  t2       inverter A=t1
gate  selr     nor    A=h5 B=t2

# Answer registers: the AND-OR gate takes the register's D input and drives
# it from the old D net or from the decode
answer ok      andor  A1=hit_high A2=sel  B1=D  register=u_regfile.bus_ok$_DFF_PN0_
answer bit     andor  A1=hit_high A2=selr B1=D  register=u_regfile.bus_rdata[BIT]$_DFF_PN0_

# Bits of GRADE at 1: 0x00012404 at four lanes, 0x00011A06 at six
bits  lanes4   2 10 13 16
bits  lanes6   1 2 9 11 12 16

# Spares whose pins the router could not reach past the held wires
avoid lanes4   spare_3_1_andor_1   B1 lies under a Metal2 wire of _006521_, 5 faults left
