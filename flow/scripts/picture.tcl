# Layout picture of the placed block

read_db build/sched/3_place.odb
set block [ord::get_db_block]
file mkdir build/sched/reports

# List the outline, cells, macros, notch and pins as boxes in nanometres
set boxes [open build/sched/reports/3_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[$inst isBlock] ? "macro" : "cell"}]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes

# Draw them with KLayout
# The GUI's own image writer fails without a display, so KLayout draws it.
set program {
import sys
import klayout.db as db
import klayout.lay as lay

listing, picture = sys.argv[1:]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sched")
layers = {}
for line in open(listing):
    kind, *corners = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(db.LayerInfo(kind))
    top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, frame, fill, dither, width in (
        ("die", 0x000000, 0xffffff, 1, 2),
        ("cell", 0xa0a0a0, 0xc8c8c8, 0, 0),
        ("notch", 0xc02020, 0xe08080, 5, 1),
        ("macro", 0x1040a0, 0x4a7fd0, 0, 1),
        ("pin", 0x007000, 0x00b000, 0, 4)):
    node = lay.LayerPropertiesNode()
    node.source = kind
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1620)
}

set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
exec $python - build/sched/reports/3_place.boxes build/sched/reports/3_place.png << $program 2>@1
puts "Picture: build/sched/reports/3_place.png"
