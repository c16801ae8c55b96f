set level $::env(LEVEL)
set build $::env(BUILD)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/7_detail.def

save_image -resolution 0.02 $build/$level.png
