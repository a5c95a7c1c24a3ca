# the cells of an ECO in their places; usage: openroad -exit -no_init scripts/eco_picture.tcl, with DEF, LEFS, PNG, PATTERN and AREA in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# only the ECO's cells and the blocks stay in this session's copy, drawn without wires
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match $::env(PATTERN) [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
save_image -width 900 -area $::env(AREA) -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Instances/Physical/Fill\ cell false} $::env(PNG)
