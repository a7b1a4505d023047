import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_lef_bands import read_lef  # noqa: E402

BUSES = (("ib_w", "ib_e", 55), ("ob_w", "ob_e", 38))
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"check_pins_lef: FAIL, {message}")
    sys.exit(1)


# PINS OF THE ABSTRACT
def lef_pins(path):
    try:
        units, (width, height), shapes = read_lef(path)
    except SystemExit:
        fail(f"{path} could not be read")
    pins = {}
    for number, owner, layer, box in shapes:
        if not owner.startswith("pin "):
            continue
        name = owner[4:]
        if name in SUPPLIES:
            continue
        if layer is None:
            fail(f"pin {name} has a RECT before its LAYER on line {number} of {path}")
        pins.setdefault(name, []).append((layer, box))
    return units, (round(width * units), round(height * units)), pins


# PINS OF THE DATABASE
# Needs the odb module, so this part runs only under openroad -python.
def database_pins(path):
    try:
        import odb
    except ImportError:
        fail(f"reading {path} needs openroad -python, which provides the odb module")
    db = odb.dbDatabase.create()
    if not Path(path).is_file():
        fail(f"no database {path}")
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pins.setdefault(bterm.getName(), [])
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(),
                               (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                box.xMax() - die.xMin(), box.yMax() - die.yMin())))
    return db.getTech().getDbUnitsPerMicron(), (die.dx(), die.dy()), pins


# EAST PIN AT ITS WEST PARTNER
def check_pairs(source, units, size, pins):
    width = size[0]
    misses = []
    pairs = 0
    for west, east, bits in BUSES:
        for bit in range(bits):
            west_name, east_name = f"{west}[{bit}]", f"{east}[{bit}]"
            west_shapes, east_shapes = pins.get(west_name, []), pins.get(east_name, [])
            if len(west_shapes) != 1 or len(east_shapes) != 1:
                misses.append(f"{west_name} has {len(west_shapes)} and {east_name} "
                              f"{len(east_shapes)} shapes, one each expected")
                continue
            west_layer, (wx0, wy0, wx1, wy1) = west_shapes[0]
            east_layer, (ex0, ey0, ex1, ey1) = east_shapes[0]
            if wx0 != 0 or ex1 != width:
                misses.append(f"{west_name} at x = {wx0 / units:g} um and {east_name} ending at "
                              f"x = {ex1 / units:g} um are not on the west and east edges")
            if west_layer != east_layer or wy0 != ey0 or wy1 != ey1:
                misses.append(f"{east_name} {east_layer} {(ey0 + ey1) / 2 / units:.3f} um, "
                              f"width {(ey1 - ey0) / units:.3f} against {west_name} {west_layer} "
                              f"{(wy0 + wy1) / 2 / units:.3f} um, width {(wy1 - wy0) / units:.3f}")
                continue
            pairs += 1
    expected = {f"{bus}[{bit}]" for west, east, bits in BUSES
                for bus in (west, east) for bit in range(bits)}
    buses = {name.split("[")[0] for name in expected}
    for name in sorted(pins):
        if name.split("[")[0] in buses and name not in expected:
            misses.append(f"{name} is beyond the bus width")
    for miss in misses:
        print(f"check_pins_lef: {source}: {miss}")
    return pairs, len(misses)


# ABSTRACT AGAINST DATABASE
def check_same(lef, database):
    lef_units, lef_size, lef_shapes = lef
    db_units, db_size, db_shapes = database
    if lef_units != db_units:
        fail(f"the abstract has {lef_units} and the database {db_units} units a micron")
    misses = 0
    if lef_size != db_size:
        print(f"check_pins_lef: abstract size {lef_size} against die {db_size}")
        misses += 1
    for name in sorted(set(lef_shapes) | set(db_shapes)):
        if sorted(lef_shapes.get(name, [])) != sorted(db_shapes.get(name, [])):
            print(f"check_pins_lef: {name} is {lef_shapes.get(name)} in the abstract and "
                  f"{db_shapes.get(name)} in the database")
            misses += 1
    return misses


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_pins_lef.py ABSTRACT.lef [DATABASE.odb]")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"no file {path}")
    lef = lef_pins(path)
    pairs, misses = check_pairs("abstract", *lef)
    checked = f"{pairs} east pins at their west partner's offset, layer and width in {path.name}"

    if len(sys.argv) == 3:
        database = database_pins(Path(sys.argv[2]))
        _, db_misses = check_pairs("database", *database)
        misses += db_misses + check_same(lef, database)
        checked += f" and in the database, {len(database[2])} signal pins the same in both"

    if misses:
        fail(f"{misses} misses")
    print(f"check_pins_lef: PASS, {checked}")


if __name__ == "__main__":
    main()
