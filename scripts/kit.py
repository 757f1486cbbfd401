# ==============================================================================
# kit.py                        PDK paths and corners of the own checks
# ==============================================================================

import os

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
SRAM_MASTERS = ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Cell and SRAM Liberty of each corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Simulation models of the kit's cells and SRAM macros for gate-level runs
KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
SIM_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
