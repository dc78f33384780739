# Pictures of a checkpoint: the cells, and the estimated routing congestion

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def
set image $::env(RESULTS)/$::env(STAGE)

save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image.png
save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${image}_congestion.png
save_image -width 420 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} ${image}_small.png
