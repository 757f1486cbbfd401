# ==============================================================================
# crossings.toml                Clock-domain crossings and asynchronous resets
# ==============================================================================

# ------------------------------------------------------------------------------
# Handshakes
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_req", "u_tap.start_seen"]
reason = "MBIST start, a four-phase handshake from tck to clk and its acknowledge back (Ganga-EQ test and infrastructure, Section 5.1); a TAP reset that clears start_req is one more change at a synchronizer input, and the edge that starts a run is found by start_req_clk and start_seen on the core reset of mbist_start itself, so a request is lost or starts one run; the core reset sets the clk side to 1, so a request held across it is acknowledged and starts none"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.status_flag", "u_tap.status_seen"]
reason = "MBIST status toggle from clk to tck and its acknowledge back (Ganga-EQ test and infrastructure, Section 5.1); a reset of either side clears its flag, which the other side takes through its synchronizer as one more toggle, and the round that follows brings a fresh snapshot within the capture rule of the specification, Section 7.2"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_ring_node.ack_flag"]
reason = "Ring request from ring_clk to clk and its answer flag back (Ganga-EQ test and infrastructure, Section 5.3); the link reset of u_req_sync and ack_flag falls with the ring reset of req and u_ack_sync and rises two clk edges after it, so in any order of the clears both synchronizers stay cleared until their sources are low"

# ------------------------------------------------------------------------------
# Held words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_tap.status_hold"]
to     = ["u_tap.status_copy"]
reason = "the status word is held from the toggle until its acknowledge, and the copy is enabled by the synchronized toggle; a core reset that clears the word while the copy is open can leave it partly cleared, and the next round overwrites it before a capture inside the rule of the specification, Section 7.2"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.bus_write", "u_ring_node.bus_addr", "u_ring_node.bus_wdata"]
reason = "the access is held from the request until the answer, and the register file acts only on bus_req from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_ok", "u_ring_node.hold_rdata"]
to     = ["u_ring_node.pipe"]
reason = "the answer is held before ack_flag rises, and enters the ring pipeline only once the synchronized flag is seen"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In the functional modes each reset pin reaches only its own reset_sync, and
# the ring node's clk side is released from the synchronized ring reset.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.release_q"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released after two clk edges (Ganga-EQ specification, Section 7.2)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta", "u_ring_reset.release_q"]
modes  = ["func", "mbist"]
reason = "ring reset, asserted asynchronously and released after two ring_clk edges (Ganga-EQ specification, Section 7.2)"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tck_reset.meta", "u_tck_reset.release_q"]
modes  = ["func", "mbist"]
reason = "TAP reset, asserted asynchronously and released after two tck edges (Ganga-EQ specification, Section 7.2)"

[[crossing]]
scheme = "reset"
from   = ["u_ring_reset.release_q"]
to     = ["u_ring_node.u_link_reset.meta", "u_ring_node.u_link_reset.release_q"]
modes  = ["func", "mbist"]
reason = "the ring reset clears the clk half of the ring handshake through u_link_reset (Ganga-EQ test and infrastructure, Section 5.3)"

# In test mode reset_sync passes each pin straight to the clears, so that scan
# controls them, and the tester holds the pins steady through each capture.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "test-mode reset bypass, every domain on clk and the pins static while a pattern is captured"

# ------------------------------------------------------------------------------
# Reset crossings
# ------------------------------------------------------------------------------

# The sign-off judges no reset-domain crossing, and an entry that matches no
# clock crossing fails, so the registers that take data from flops of
# another asynchronous reset are listed here with the reason each is safe in
# every order of the clears (Ganga-EQ test and infrastructure, Section 5.4).
#
# - u_ring_node.req_level (no reset) from req_clk (link reset): the ring
#   reset can only make req_clk fall; bus_req (core reset) takes req_level
#   and req_seen, which take no reset, a cycle later, so no order of the
#   clears raises a second request and a req_level left metastable by the
#   fall has a clk cycle to settle.
# - u_ring_node.ack_flag (link reset) from answer_taken (core reset):
#   answer_taken is set on the edge that loads the held answer and ack_flag
#   takes it on the next, so ack_flag sees 1 only for an answer held whole,
#   and a clear at its edge gives done with that answer or not done.
# - The TAP's and the ring's synchronizer first stages (u_tap.u_start_sync,
#   u_status_ack_sync, u_start_ack_sync, u_status_sync, u_req_sync,
#   u_ack_sync) from registers of the other side's reset: handshakes above,
#   whose source is low while its own side is in reset.
# - u_tap.status_copy (TAP reset) from status_hold (core reset): a core
#   reset while the copy is open can leave it partly cleared, and the next
#   round overwrites it before any capture that the 10-tck rule of
#   specification Section 7.2 allows.
# - bus_write, bus_addr and bus_wdata (no reset) from the byte gates (ring
#   reset): a reset can only close the gates.
