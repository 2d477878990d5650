# Kit views at the slow and fast corners, the stage's database and both modes
# Each mode is timed at both corners, so every repair sees setup at slow and hold at fast, in scan shift too.
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.

set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

set corner_libraries(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set corner_libraries(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
foreach corner {slow fast} {
  foreach library $corner_libraries($corner) { read_liberty $library }
}

read_db $database

# Scenes
set_mode func
set_mode shift
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
  }
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode func
source $::env(RC_TCL)
