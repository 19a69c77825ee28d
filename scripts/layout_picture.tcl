set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
source flow/demod/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file
if {![info exists ::env(PICTURE_NETS)]} {
    gui::set_display_controls "Nets/*" visible false
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $png_file
