# ============================================================================
# plan_queue.tcl: database of the plan queue case
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(CASE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $build/1_synth.v
link_design plan_queue

initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.08 28.08} -site asap7sc7p5t
write_db $build/final.odb
