source flow/top/setup.tcl

load_top_lefs
read_def $top_build/route/$top_design.def

# Only the straps and the instances' outlines are drawn. The block's
# obstructions on the lower layers would cover the monitor in its corner.
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
set image [top_env TOP_PICTURE $top_build/$top_design.png]
save_image -width [top_env TOP_PICTURE_WIDTH 700] {*}$hidden $image
