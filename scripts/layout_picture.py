"""Layout picture of an OpenROAD database."""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Instance classes, drawn in this order with these colours
CLASSES = [
    ("logic", 0xb8c4d6),
    ("register", 0x5b7fb0),
    ("slice", 0xd9822b),
    ("buffer", 0x7fb07f),
    ("macro", 0x404040),
    ("pin", 0xc03030),
    ("highlight", 0xe0119d),
    ("tree", 0x0aa3c2),
]

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
set highlight {{{highlight}}}
set tree {{{tree}}}
set out [open {rects} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    set name [$master getName]
    set kind logic
    if {{[$master isBlock]}} {{
        set kind macro
    }} elseif {{[$master getType] ne "CORE"}} {{
        continue
    }} elseif {{[regexp {{^(SDF|DFF|DLL)}} $name]}} {{
        set kind register
        if {{[regexp {{g_lane\\\\?\[\d+\\\\?\]\.u_lane\.(key_q|g_slot.*(product|acc)_q)}} [$inst getName]]}} {{
            set kind slice
        }}
    }} elseif {{[regexp {{^(BUF|HB)}} $name]}} {{
        set kind buffer
    }}
    if {{$highlight ne "" && [regexp -- $highlight [$inst getName]]}} {{
        set kind highlight
    }}
    set box [$inst getBBox]
    if {{$tree ne "" && [regexp -- $tree [$inst getName]]}} {{
        set kind tree
        # Join each tree cell to the tree cell or port that drives it
        set input [lindex [lmap iterm [$inst getITerms] {{expr {{[$iterm isInputSignal] ? $iterm : [continue]}}}}] 0]
        set net [$input getNet]
        set from ""
        foreach other [$net getITerms] {{
            if {{[$other isOutputSignal]}} {{
                set from [[$other getInst] getBBox]
            }}
        }}
        foreach bterm [$net getBTerms] {{
            set from [[lindex [$bterm getBPins] 0] getBBox]
        }}
        if {{$from ne ""}} {{
            puts $out "line [expr {{([$from xMin] + [$from xMax]) / 2}}] [expr {{([$from yMin] + [$from yMax]) / 2}}]\
                [expr {{([$box xMin] + [$box xMax]) / 2}}] [expr {{([$box yMin] + [$box yMax]) / 2}}]"
        }}
    }}
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach bterm [$block getBTerms] {{
    if {{[$bterm getSigType] in {{POWER GROUND}}}} continue
    foreach bpin [$bterm getBPins] {{
        foreach box [$bpin getBoxes] {{
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
    }}
}}
close $out
"""


def dump_rectangles(database, rects, highlight, tree):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(DUMP.format(database=database, rects=rects, highlight=highlight, tree=tree))
    try:
        subprocess.run(["openroad", "-no_splash", "-exit", handle.name], check=True,
                       stdout=subprocess.DEVNULL)
    finally:
        os.unlink(handle.name)


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: layout_picture.py DATABASE.odb PICTURE.png [INSTANCE_REGEX [TREE_REGEX]]")
    database, picture = sys.argv[1:3]
    highlight = sys.argv[3] if len(sys.argv) >= 4 else ""
    tree = sys.argv[4] if len(sys.argv) == 5 else ""

    print(f"picture: reading {database}")
    with tempfile.TemporaryDirectory() as folder:
        rects = os.path.join(folder, "rects.txt")
        dump_rectangles(database, rects, highlight, tree)
        with open(rects) as handle:
            lines = [line.split() for line in handle]

    # Build a flat layout with one layer a class
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {name: layout.layer(number, 0) for number, (name, _) in enumerate(CLASSES, 1)}
    outline = layout.layer(100, 0)
    pin_size = 2000
    tree_size = 1200
    line_width = 250
    for kind, *numbers in lines:
        x0, y0, x1, y1 = (int(value) for value in numbers)
        if kind == "line":
            path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], line_width)
            top.shapes(layers["tree"]).insert(path)
            continue
        if kind == "tree":
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            x0, y0, x1, y1 = x - tree_size // 2, y - tree_size // 2, x + tree_size // 2, y + tree_size // 2
        if kind == "die":
            top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
            continue
        if kind == "pin":
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            x0, y0, x1, y1 = x - pin_size // 2, y - pin_size // 2, x + pin_size // 2, y + pin_size // 2
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    print("picture: drawing")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, colour in CLASSES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"100/0@{index + 1}"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = 800
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"picture: wrote {picture} ({width} x {height} px)")


if __name__ == "__main__":
    main()
