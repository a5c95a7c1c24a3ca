# usage: openroad -exit -no_init scripts/layout_picture.tcl, with DEF, LEFS and PNG in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# blocks, cells and signal wires: the M8 and M9 mesh and the fill would cover the rest
save_image -width 640 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} -display_option {Instances/Physical/Fill\ cell false} $::env(PNG)
