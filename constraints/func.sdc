# ==============================================================================
# func.sdc                      Functional mode constraints
# ==============================================================================

set mode         func
set core_period  7.04
set test_mode    0
set scan_enable  0
set macro_bist   0

source constraints/common.sdc
