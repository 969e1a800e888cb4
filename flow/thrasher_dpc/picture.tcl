# Layout picture of a saved stage, drawn from its DEF.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set kind [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "placed"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/$stage.def

# Supply wiring hides the cells, so only the straps' outlines are kept. A routed stage shows its upper routing
# layers over the cells, without the rails and the lowest wiring. The congestion map comes from a global route of
# the stage's placement, drawn as a heat map without the wires.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set image $results/$stage.png
if {$kind eq "routed"} {
  foreach layer {M1 M2 M8 M9 V1 V2 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} elseif {$kind eq "congestion"} {
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
  lappend options -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  set image $results/${stage}_congestion.png
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
if {[info exists ::env(PICTURE_FILE)]} {
  set image $::env(PICTURE_FILE)
}
save_image -resolution $resolution {*}$options $image
