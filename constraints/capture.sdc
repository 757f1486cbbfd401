# ==============================================================================
# capture.sdc                   Scan capture mode constraints
# ==============================================================================

set mode         capture
set core_period  7.04
set test_mode    1
set scan_enable  0
set macro_bist   0

source constraints/common.sdc
