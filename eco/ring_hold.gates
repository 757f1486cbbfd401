# ==============================================================================
# ring_hold.gates               Gates of the ring-hold change
# ==============================================================================

# Held request word: the reset pins of bus_write, bus_addr and bus_wdata go
# to tie-high nets. A buffer of the reset tree that drives such pins alone
# takes the tie on its input instead.
tie   RESET_B  u_ring_node.bus_write u_ring_node.bus_addr[*] u_ring_node.bus_wdata[*]

# GRADE revision 1 to 2 on the release 1.5 layouts: the OR2 of bit 16 moves
# to bit 17, as the revision field was planned to step.
move  lanes4   16 17
move  lanes6   16 17

# The derivative's GRADE was synthesized. Its bits at 1 (0x00011408) read
# one active-low term, the NAND2 of the read qualifier and the decode of
# 0x000F. Bit 16 sees it at a constant 1, and bit 17 takes an AND-OR spare
# of the term's two inputs with its old D net.
term  lanes8   read_n   3 10 12 16
drop  lanes8   16 read_n
add   lanes8   17 read_n
