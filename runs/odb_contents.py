# Lists what an OpenDB database holds (ports, instances with their ids, placement and preferred pin access points,
# nets with their ids, terminals in their stored order, guides and wires, the block's access points, modules and
# the global router's congestion markers), one object per line, in a form
# that two databases can be compared by (diff). Used to find what two stage databases with different MD5 sums differ in.
# Run: DB=file.odb OUT=listing.txt openroad -exit -no_init -python runs/odb_contents.py
import os
import sys
import odb

db = odb.read_db(odb.dbDatabase.create(), os.environ["DB"])
if db is None or db.getChip() is None:
    sys.exit("odb_contents: no design in " + os.environ["DB"])
block = db.getChip().getBlock()
out = open(os.environ["OUT"], "w")


def box(b):
    return f"{b.xMin()} {b.yMin()} {b.xMax()} {b.yMax()}"


out.write(f"block {block.getName()} die {box(block.getDieArea())} nets {len(block.getNets())} "
          f"instances {len(block.getInsts())} ports {len(block.getBTerms())} rows {len(block.getRows())} "
          f"blockages {len(block.getBlockages())} obstructions {len(block.getObstructions())} "
          f"vias {len(block.getVias())}\n")
for lib in db.getLibs():
    out.write(f"library {lib.getName()} masters {len(lib.getMasters())}\n")
for port in block.getBTerms():
    pins = " ".join(box(p.getBBox()) for p in port.getBPins())
    out.write(f"port {port.getName()} {port.getIoType()} {pins}\n")
for inst in block.getInsts():
    out.write(f"instance {inst.getName()} id {inst.getId()} {inst.getMaster().getName()} {inst.getLocation()} "
              f"{inst.getOrient()} {inst.getPlacementStatus()} access {inst.getPinAccessIdx()}\n")
    for iterm in inst.getITerms():
        points = iterm.getPrefAccessPoints()
        if points:
            out.write(f"  preferred access {iterm.getMTerm().getName()} "
                      + " ".join(str(p.getPoint()) for p in points) + "\n")
for net in block.getNets():
    wire = net.getWire()
    length = wire.getLength() if wire is not None else 0
    terms = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms())
    out.write(f"net {net.getName()} id {net.getId()} {net.getSigType()} wire {length} special wires {len(net.getSWires())} "
              f"guides {len(net.getGuides())} pins {' '.join(terms)}\n")
    out.write("  order " + " ".join(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms()) + "\n")
    for guide in net.getGuides():
        out.write(f"  guide {guide.getLayer().getName()} {box(guide.getBox())} congested {guide.isCongested()} "
                  f"jumper {guide.isJumper()} to terminal {guide.isConnectedToTerm()}\n")
for point in block.getAccessPoints():
    out.write(f"access point {point.getPoint()} {point.getLayer().getName()}\n")
for module in block.getModules():
    out.write(f"module {module.getName()} instances {len(module.getInsts())}\n")


def markers(category, depth):
    out.write(f"{'  ' * depth}markers {category.getName()} {category.getMarkerCount()}\n")
    for marker in category.getMarkers():
        layer = marker.getTechLayer().getName() if marker.getTechLayer() else "-"
        out.write(f"{'  ' * depth}  marker {marker.getName()} {layer} {box(marker.getBBox())} {marker.getComment()}\n")
    for child in category.getMarkerCategories():
        markers(child, depth + 1)


for category in block.getMarkerCategories():
    markers(category, 0)
out.close()
