# Congestion picture of a placed stage

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Route globally on the flow's layers, overflow allowed, for the heat map
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(PICTURE_REPORT)

# Cells and macros under the congestion map, supplies hidden
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
