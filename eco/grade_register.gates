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
gate  read_n   nand   A=hit_high B=selr
gate  read     inverter A=read_n

# Answer registers: the gate takes the register's D input and drives it from
# the old D net or from the decode. A read of 0x000F finds every data bit's
# old D net at 0, since the release logic answers that address with zero
# data, so each bit at 1 takes an OR2 in any of its forms, XOR2 included.
answer ok      andor  A1=hit_high A2=sel B1=D  register=u_regfile.bus_ok$_DFF_PN0_
answer bit     or_exclusive A=read H=hit_high Q=selr B=D  register=u_regfile.bus_rdata[BIT]$_DFF_PN0_

# Bits of GRADE at 1: 0x00012404 at four lanes, 0x00011A06 at six
bits  lanes4   2 10 13 16
bits  lanes6   1 2 9 11 12 16

# Spares whose pins the router could not reach past the held wires
avoid lanes4   spare_3_1_andor_1   B1 lies under a Metal2 wire of _006521_, 5 faults left

# Registers far from a free OR2: at six lanes the answer registers, their
# old D drivers and the decode's sources lie within 100 um of group (3,1)
# alone, whose four OR2 forms serve four of the seven registers. Three OR2
# lie in group (2,0), 400 to 600 um round trip, where the old D nets' NAND3
# and NAND4 drivers of drive 1 lost 2.2 ns of a 1.9 ns slack in capture
# (first layout of the change). Two of those old D nets leave through the
# buffer or an inverter pair of group (3,1), beside their drivers.
form  lanes6   bit1    paired
form  lanes6   bit9    buffered

# The map by wire length alone spread the six levels of the decode over five
# groups, and the new paths missed capture by up to 0.98 ns (second layout).
# At six lanes the decode keeps to groups (3,1), (2,0) and (4,0): the taps of
# the NOR3 and NOR4 partial decodes in (3,1), 90 to 110 um from them, the
# low address bits in (2,0) and the access qualifiers in (4,0).
place lanes6   h1        spare_3_1_nand_0
place lanes6   h2        spare_3_1_nand_1
place lanes6   hit_high  spare_3_1_nor_0
place lanes6   h3        spare_2_0_nand_0
place lanes6   h4        spare_2_0_nor_0
place lanes6   h5        spare_2_0_nand_1
place lanes6   selr      spare_2_0_nor_1
place lanes6   t2        spare_2_0_inverter_0
place lanes6   s1        spare_4_0_nand_0
place lanes6   t1        spare_4_0_nor_0
place lanes6   sel       spare_4_0_nor_1
place lanes6   read_n    spare_4_0_nand_1
place lanes6   read      spare_4_0_inverter_0
place lanes6   bit1_old_n spare_3_1_inverter_0
place lanes6   bit1_old  spare_3_1_inverter_1
place lanes6   bit9_old  spare_3_1_buffer_0

# At four lanes the answer registers and their old D drivers lie in the
# middle of groups (3,1), (4,0), (5,1) and (4,2), 130 to 250 um from each.
# The map by wire length put bit 2's OR2 in (3,1) as an XOR2, and the old
# path missed capture by 0.58 ns (third layout). The OR2 stay where the first
# layout had them, as AND-OR gates, with 0.35 ns or more in capture. The tap
# on the NOR4 of bus_addr[11:8] stays in (3,1), 110 um from it, since a
# longer tap slows every answer register behind that NOR4.
place lanes4   h1        spare_3_1_nand_0
place lanes4   ok        spare_4_0_andor_1
place lanes4   bit2      spare_5_1_andor_1
place lanes4   bit10     spare_4_0_andor_0
place lanes4   bit13     spare_5_1_andor_0
place lanes4   bit16     spare_3_1_andor_0
