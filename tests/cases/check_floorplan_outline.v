// Breaks the starting utilization of scripts/check_floorplan.tcl: read as CHECK_NETLIST, these 17 SRAMs
// (1,636,539 um2) fill 55.7% of the core that the c5a7e94 netlist was sized to at 54%.
module check_floorplan_outline;
  RM_IHPSG13_2P_256x32_c2_bm_bist sram0 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram1 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram2 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram3 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram4 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram5 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram6 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram7 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram8 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram9 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram10 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram11 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram12 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram13 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram14 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram15 ( );
  RM_IHPSG13_2P_256x32_c2_bm_bist sram16 ( );
endmodule
