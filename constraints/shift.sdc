# ==============================================================================
# shift.sdc                     Scan shift mode constraints
# ==============================================================================

set mode         shift
set core_period  40.0
set test_mode    1
set scan_enable  1
set macro_bist   0

source constraints/common.sdc
