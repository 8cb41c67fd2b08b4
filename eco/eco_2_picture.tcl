# ECO 2 picture of sched

set build build/eco_2
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
set picture $build/reports/eco_2.png
set changes $build/reports/eco_2_changes.rst
foreach path [list $build/final/6_final.odb $changes] {
  if {![file exists $path]} {
    error "ECO picture: no file $path"
  }
}
read_db $build/final/6_final.odb
set block [ord::get_db_block]

# Read the rerouted nets from the table of the change
set rerouted {}
set channel [open $changes]
foreach line [split [read $channel] \n] {
  if {[regexp {^  (\S+): (touched|released|changed)$} $line -> name why]} {
    dict set rerouted $name $why
  }
}
close $channel
if {[dict size $rerouted] == 0} {
  error "ECO picture: no rerouted net in $changes"
}

# List the outline, notch, macros, spares and wires as boxes in nanometres
set listing [file rootname $picture].boxes
set boxes [open $listing w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set used 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    puts $boxes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {![regexp {^spare_\d+_(nand2|nor2|inv|mux|flop)(_\d)?$} [$inst getName] -> kind]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set output [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Y"}]] getNet]
  if {$output eq "NULL"} {
    puts $boxes "spare [expr {$x - 600}] [expr {$y - 600}] [expr {$x + 600}] [expr {$y + 600}]"
  } elseif {[string match eco2_* [$output getName]]} {
    puts $boxes "used [expr {$x - 1500}] [expr {$y - 1500}] [expr {$x + 1500}] [expr {$y + 1500}]"
    incr used
  } else {
    puts $boxes "earlier [expr {$x - 900}] [expr {$y - 900}] [expr {$x + 900}] [expr {$y + 900}]"
  }
}

# Draw the wires of the rerouted nets, touched or moved by the router
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name why} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set kind [expr {$why eq "touched" ? "touched" : "moved"}]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $boxes "$kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $boxes
puts "ECO picture: $used used spares, [dict size $rerouted] rerouted nets"

# Draw them with KLayout
set program {
import sys
import klayout.db as db
import klayout.lay as lay

listing, picture = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(listing):
    kind, *corners = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(db.LayerInfo(kind))
    box = db.Box(*map(int, corners))
    if kind in ("touched", "moved"):
        box = box.enlarged(150, 150)
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("die", 0x000000, 0xffffff, 1, 2),
    ("notch", 0xc02020, 0xe08080, 5, 1),
    ("macro", 0x1040a0, 0xa8c0e8, 0, 1),
    ("spare", 0x808080, 0xb0b0b0, 0, 1),
    ("earlier", 0x303030, 0x505050, 0, 1),
    ("moved", 0xe0a000, 0xe0a000, 0, 1),
    ("touched", 0x0060c0, 0x0060c0, 0, 1),
    ("used", 0xd00000, 0xff2020, 0, 2),
]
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
exec $python - $listing $picture << $program 2>@1
puts "ECO picture: $picture"
