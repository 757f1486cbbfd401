# ==============================================================================
# mbist.sdc                     Memory BIST mode constraints
# ==============================================================================

set mode         mbist
set core_period  7.04
set test_mode    0
set scan_enable  0
set macro_bist   1

source constraints/common.sdc
