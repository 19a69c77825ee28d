set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
source flow/demod/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file
gui::set_display_controls "Nets/*" visible false
save_image -width 1600 $png_file
