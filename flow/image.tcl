source $env(TECH)

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
foreach lef $tech(macro_lefs) {
  read_lef $lef
}
if {[info exists env(BLOCK_DIR)] && $env(BLOCK_DIR) ne ""} {
  read_lef $env(BLOCK_DIR)/ldpc_engine.lef
}
read_def $env(BUILD_DIR)/$env(IMAGE_STAGE).def

# The picture is saved from inside the viewer, because labels and selections
# are drawn only there.
gui::show {
  # cells without wires, supplies, fill or taps
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  # Without the detailed view, cells smaller than a pixel are left out.
  gui::set_display_controls "Misc/Detailed view" visible true

  # macros as outlines with their names
  gui::set_display_controls "Instances/Macro" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    gui::selection_add_inst [$inst getName]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color white -size $env(IMAGE_LABEL_SIZE) \
      [regsub {\.u_macro$} [$inst getName] {}]
  }

  # cells of an ECO, selected so that they stand out
  if {[info exists env(IMAGE_HIGHLIGHT)]} {
    foreach pattern $env(IMAGE_HIGHLIGHT) {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
          gui::selection_add_inst [$inst getName]
        }
      }
    }
  }

  save_image -width $env(IMAGE_WIDTH) $env(IMAGE_OUT)
} false
