# ==========================================================================
# picture.tcl
# Pictures of the placed and routed block
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Cells, SRAMs, clock wires and the notch's blockages are shown. The
# supply grid and the signal wires would cover the floorplan.
save_image -width 480 \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Signal false} \
  $::env(PICTURE_PNG)
