# ==============================================================================
# make_case.tcl                 Placement of the skewed clock test layout
# ==============================================================================

# Run from the project's root to write skewed.def again.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog tests/cases/clock_tree_bad/skewed.v
link_design skewed

initialize_floorplan -die_area {0 0 120 120} -core_area {10 10 110 110} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

global_placement -density 0.3
detailed_placement

write_def tests/cases/clock_tree_bad/skewed.def
