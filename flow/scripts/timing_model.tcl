# Timing model and parasitics of sched at one corner

# Load only this corner's views
# With both corners loaded, the fast model gets the slow clock-to-output.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1212
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set views build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
read_db $build/final/6_final.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
file mkdir $views

# Extract the routed wires
extract_routed $views/sched_$corner.spef $corner

# Write the model in function mode, without drivers on the clock ports
set ::clock_tree_built 1
set ::timing_model 1
read_sdc flow/sdc/func.sdc
write_timing_model -library_name sched_$corner -cell_name sched $views/sched_$corner.lib
puts "Model: $views/sched_$corner.lib"
