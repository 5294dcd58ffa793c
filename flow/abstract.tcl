# Lichen-FSB timing model of one corner, and the abstract LEF with the slow one

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }
set corner $::env(HANDOFF_CORNER)

# Only this corner's Liberty is read. With both corners loaded, the fast
# model gets the slow clock-to-output delays, which hide hold misses at the top.
set libraries(slow) {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
set libraries(fast) {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign $libraries($corner) cells macros
read_liberty $platform/lib/$cells.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${master}_$macros.lib
}
read_db $build/final.odb

# functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports test_mode]
read_spef $build/final.spef
set_propagated_clock [all_clocks]

# The model would add the clocks' source latency to every arc.
set_clock_latency -source 0 [all_clocks]

file mkdir $build/handoff
write_timing_model -library_name lichen_fsb_$corner -cell_name lichen_fsb $build/handoff/lichen_fsb_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/handoff/lichen_fsb.lef
}
