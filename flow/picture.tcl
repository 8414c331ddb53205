# ==========================================================================
# picture.tcl
# Picture of the placed block for the documents
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# cells, SRAMs and the notch's blockages, without the supply grid
save_image -width 800 \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal1 false} \
  $::env(PICTURE_PNG)
