# Layout picture of sched

set database build/sched/3_place.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
}
set picture [file rootname $database].png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
read_db $database
set block [ord::get_db_block]
file mkdir [file dirname $picture]
set listing [file rootname $picture].boxes
set mark ""
if {[info exists ::env(PICTURE_MARK)]} {
  set mark $::env(PICTURE_MARK)
  if {$mark ne "SLVT"} {
    error "PICTURE_MARK '$mark': only SLVT can be marked"
  }
}

# List the outline, cells, macros, notch and pins as boxes in nanometres
set boxes [open $listing w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[$inst isBlock] ? "macro" : "cell"}]
  if {$kind eq "cell" && [[$inst getMaster] getType] ne "CORE"} continue
  if {$mark eq "SLVT" && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    set kind slvt
  }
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

# Write the routing too, once there is any, unless cells are marked
set routing ""
foreach net [expr {$mark eq "" ? [$block getNets] : {}}] {
  if {[$net getWire] ne "NULL"} {
    set routing [file rootname $picture].def
    write_def $routing
    break
  }
}

# Draw them with KLayout
# The GUI's own image writer fails without a display, so KLayout draws it.
set program {
import sys
import klayout.db as db
import klayout.lay as lay

listing, picture, routing, platform = sys.argv[1:5]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(listing):
    kind, *corners = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(db.LayerInfo(kind))
    top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

# Copy the signal and clock wires of each routing layer, flattened
metals = ("M2", "M3", "M4", "M5", "M6", "M7")
if routing:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    config.produce_cell_outlines = False
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_via_geometry = False
    config.produce_labels = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    wires = db.Layout()
    wires.read(routing, options)
    scale = wires.dbu / layout.dbu
    for info in wires.layer_infos():
        name = info.name or ""
        if name not in metals:
            continue
        source = wires.layer(info)
        target = layout.layer(db.LayerInfo(name))
        region = db.Region(wires.top_cell().begin_shapes_rec(source))
        top.shapes(target).insert(region.transformed(db.ICplxTrans(scale)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("die", 0x000000, 0xffffff, 1, 2),
    ("cell", 0xa0a0a0, 0xc8c8c8, 0, 0),
    ("slvt", 0xc01010, 0xe03030, 0, 0),
    ("notch", 0xc02020, 0xe08080, 5, 1),
    ("macro", 0x1040a0, 0x4a7fd0, 0, 1),
]
if routing:
    styles += [
        ("M2", 0x60a060, 0x60a060, 0, 0),
        ("M3", 0xd09030, 0xd09030, 0, 0),
        ("M4", 0x9060c0, 0x9060c0, 0, 0),
        ("M5", 0x30a0c0, 0x30a0c0, 0, 0),
        ("M6", 0xc04080, 0xc04080, 0, 0),
        ("M7", 0x806020, 0x806020, 0, 0),
    ]
styles.append(("pin", 0x007000, 0x00b000, 0, 4))
for kind, frame, fill, dither, width in styles:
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
exec $python - $listing $picture $routing $::env(FLOW_HOME)/platforms/asap7 << $program 2>@1
puts "Picture: $picture"
