import sys

import odb

# The changed nets' wiring, from the scratch route's DEF into the patched database, copied path
# by path. Then every other net's wiring is compared with release 1.0's, shape by shape: the run
# stops if any differs. Arguments: the patched database, the routed DEF, the list of changed nets,
# release 1.0's database, the LEF files of the scratch route, and the database to write.
patched_path, routed_path, nets_path, start_path, output_path = sys.argv[1:6]
lefs = sys.argv[6:]


def fail(message):
    print(f"release_eco_splice: FAIL {message}")
    sys.exit(1)


patched = odb.dbDatabase.create()
odb.read_db(patched, patched_path)
block = patched.getChip().getBlock()
tech = patched.getTech()
routed = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(routed, lef)
odb.read_def(routed.getTech(), routed_path)
routed_block = routed.getChip().getBlock()
names = open(nets_path).read().split()


def copy(source, target):
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"via {decoder.getVia().getName()} of {target.getName()} is not in the database")
            last = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # The binding cannot return the patch's offsets; they are the four words at its index.
            index = decoder.getJunctionId()
            last = encoder.addRect(*[source.getWire().getData(index + word) for word in range(4)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"{target.getName()} has a non-default rule")
        else:
            fail(f"opcode {opcode} in the wiring of {target.getName()}")
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.TECH_VIA,
                      odb.dbWireDecoder.VIA, odb.dbWireDecoder.RECT):
            junctions[decoder.getJunctionId()] = last
    encoder.end()


for name in names:
    source = routed_block.findNet(name)
    target = block.findNet(name)
    if source is None or target is None or source.getWire() is None:
        fail(f"net {name} is not routed in the scratch route")
    if target.getWire() is not None:
        fail(f"net {name} is wired already")
    copy(source, target)


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    listed = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape.getBox()
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                kind = via.getName()
            else:
                kind = shape.shape.getTechLayer().getName()
            listed.append((kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(listed)


# the wiring of every net of release 1.0 but the changed ones
start = odb.dbDatabase.create()
odb.read_db(start, start_path)
compared = 0
for net in start.getChip().getBlock().getNets():
    if net.isSpecial() or net.getName() in names:
        continue
    final = block.findNet(net.getName())
    if final is None or shapes(final) != shapes(net):
        fail(f"the wiring of {net.getName()} differs from release 1.0's")
    compared += 1
for name in names:
    if shapes(block.findNet(name)) != shapes(routed_block.findNet(name)):
        fail(f"the spliced wiring of {name} differs from the scratch route's")
    print(f"release_eco_splice: {name}: {len(shapes(block.findNet(name)))} shapes, as routed")
print(f"release_eco_splice: {len(names)} nets spliced, {compared} other nets as release 1.0 wired them")
odb.write_db(patched, output_path)
