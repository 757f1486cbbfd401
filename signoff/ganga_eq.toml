# ==============================================================================
# ganga_eq.toml                 Sign-off configuration of ganga_eq
# ==============================================================================

include = ["signoff/ganga_eq.limits.toml", "signoff/crossings.toml", "signoff/grade_$grade.toml"]
name    = "ganga_eq-$grade"
design  = "designs/$grade.json"

# The grade is the lane count: lanes4 or lanes6 (-D grade=lanes4).
[vars]
grade = "lanes6"

# The block has over 10,000 cells, so the kit's extra DRC rules are left out
# as at a release, where they alone would run for over an hour on one core.
[decks]
extra_rules = false

[files]
synth = "build/$grade/synth/ganga_eq.v"
def   = "build/$grade/flow/final.def"
gds   = "build/$grade/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The two-port model is the kit's, with a fault module bound into it that a
# plusarg arms on u_soft alone, for the run in which MBIST must find a
# faulty memory.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram_fault.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification
# ------------------------------------------------------------------------------

# Every port is driven as by sg13g2_buf_4 and loaded with 20 fF.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# The tester drives the scan inputs within the first tenth of the period,
# since the first flop of a chain may take them on the falling edge.
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 10.0]

# The scan outputs have 45% of the core period, the share that the ring and
# TAP ports have in functional use. The three resets are bounded by their
# set_max_delay to one period of the clock that they release, which takes the
# place of a budget.
[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 45.0]

# In shift every clocked port is timed by the 40 ns core clock at 45%.
[[timing.port]]
name       = ["smp_*", "bst_*", "sym_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# In the test modes the ring and TAP ports are clocked from clk at 45%. Their
# resets, like rst_n, are bounded by their set_max_delay alone.
[[timing.port]]
name       = ["ring_in*", "ring_out*", "tms", "tdi"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# tdo is strobed half a shift period after its falling-edge launch. It is not
# observed in capture cycles, where it has the 45% of the other test-mode
# ports against the falling edge.
[[timing.port]]
name       = ["tdo"]
modes      = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["tdo"]
modes      = ["capture"]
output_pct = [0.0, 45.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# These lane-branch registers (521 at four lanes, 523 at six) read the lane
# stage arrays s0_valid and s2_* of lane_pool, which the RTL reader stores as
# packed words in an element order of its own while synthesis keeps one
# flip-flop per lane, so a compare by bit position pairs each lane with its
# mirror. Paired by lane, every next state was proved equal to the RTL's at
# both grades ("Retimed lane registers" in runs/), and the equivalence checker
# proves the placed netlist equal to the RTL from reset.
[[retimed]]
registers = ["u_lanes.g_branch*.u_branch.acc_*", "u_lanes.g_branch*.u_branch.z_*",
             "u_lanes.g_branch*.u_branch.delta_*", "u_lanes.s1_valid", "u_lanes.z_valid"]
reason    = "these registers read the lane stage arrays s0_valid and s2_* of lane_pool, which the RTL reader stores as packed words in an element order of its own (lane l at bit LANES-1-l of the valid vectors) while synthesis keeps one flip-flop per lane; paired by lane, every next state is proved equal to the RTL's, 521 at four lanes and 523 at six, on the synthesized netlist and a routed netlist of each grade"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The allowance of the specification's static IR drop is set at the training
# load, so power and drop are taken over the workload's burst, in which all
# four branches train and adapt. The ten supply taps of each rail stand five
# on each of the north and south edges.
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"
sources.VDD = [["TopMetal1", 175.080, 5.000], ["TopMetal1", 175.080, 1491.880], ["TopMetal1", 595.080, 5.000], ["TopMetal1", 595.080, 1491.880], ["TopMetal1", 955.080, 5.000], ["TopMetal1", 955.080, 1491.880], ["TopMetal1", 1375.080, 5.000], ["TopMetal1", 1375.080, 1491.880], ["TopMetal1", 1735.080, 5.000], ["TopMetal1", 1735.080, 1491.880]]
sources.VSS = [["TopMetal1", 205.080, 5.000], ["TopMetal1", 205.080, 1491.880], ["TopMetal1", 565.080, 5.000], ["TopMetal1", 565.080, 1491.880], ["TopMetal1", 985.080, 5.000], ["TopMetal1", 985.080, 1491.880], ["TopMetal1", 1345.080, 5.000], ["TopMetal1", 1345.080, 1491.880], ["TopMetal1", 1765.080, 5.000], ["TopMetal1", 1765.080, 1491.880]]
