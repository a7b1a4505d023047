import re
import sys
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"

NUMBER = r"-?\d+(?:\.\d+)?"
STATEMENTS = {
    "top": [
        (r"VERSION \S+ ;", None),
        (r'BUSBITCHARS "\S+" ;', None),
        (r'DIVIDERCHAR "\S+" ;', None),
        (r"UNITS", "units"),
        (r"MACRO (\S+)", "macro"),
        (r"END LIBRARY", "done"),
    ],
    "units": [
        (rf"DATABASE MICRONS ({NUMBER}) ;", None),
        (r"END UNITS", "top"),
    ],
    "macro": [
        (r"FOREIGN \S+(?: " + NUMBER + r" " + NUMBER + r")? ;", None),
        (r"CLASS \S+(?: \S+)? ;", None),
        (rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", None),
        (rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", None),
        (r"SYMMETRY(?: \S+)+ ;", None),
        (r"SITE \S+ ;", None),
        (r"PIN (\S+)", "pin"),
        (r"OBS", "obs"),
        (r"END (\S+)", "top"),
    ],
    "pin": [
        (r"DIRECTION \S+ ;", None),
        (r"USE \S+ ;", None),
        (r"SHAPE \S+ ;", None),
        (r"PORT", "port"),
        (r"END (\S+)", "macro"),
    ],
    "port": [
        (r"LAYER (\S+) ;", None),
        (rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", None),
        (r"END", "pin"),
    ],
    "obs": [
        (r"LAYER (\S+) ;", None),
        (rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", None),
        (r"END", "macro"),
    ],
}


def fail(message):
    print(f"check_lef_bands: FAIL, {message}")
    sys.exit(1)


def read_settings():
    text = SETTINGS.read_text()
    values = {}
    for name in ("band_layer", "band_width", "band_pitch"):
        found = re.search(rf"^set {name} (\S+)", text, re.MULTILINE)
        if not found:
            fail(f"{name} is not set in {SETTINGS}")
        values[name] = found.group(1)
    return values["band_layer"], float(values["band_width"]), float(values["band_pitch"])


# PARSE
def read_lef(path):
    state = "top"
    units = None
    size = None
    layer = None
    pin = None
    shapes = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        for pattern, next_state in STATEMENTS.get(state, []):
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            fail(f"line {number} of {path} not understood: {raw.strip()}")
        keyword = line.split()[0]
        if keyword == "DATABASE":
            units = int(float(match.group(1)))
        elif keyword == "SIZE":
            size = (float(match.group(1)), float(match.group(2)))
        elif keyword == "PIN":
            pin = match.group(1)
        elif keyword == "OBS":
            pin = None
        elif keyword == "LAYER":
            layer = match.group(1)
        elif keyword == "RECT":
            if units is None:
                fail(f"line {number} of {path} comes before DATABASE MICRONS")
            box = tuple(round(float(value) * units) for value in match.groups())
            shapes.append((number, "OBS" if pin is None else f"pin {pin}", layer, box))
        if next_state:
            if next_state in ("port", "obs"):
                layer = None
            state = next_state
    if state != "done":
        fail(f"{path} ends before END LIBRARY")
    if units is None or size is None:
        fail(f"{path} has no DATABASE MICRONS or no SIZE")
    return units, size, shapes


def main():
    if len(sys.argv) != 2:
        fail("usage: check_lef_bands.py ABSTRACT.lef")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"no file {path}")
    band_layer, band_width, band_pitch = read_settings()
    units, (width, height), shapes = read_lef(path)

    # BANDS
    # Centred in every pitch over the full height, as flow/floorplan.tcl places them.
    bands = []
    x = (band_pitch - band_width) / 2.0
    while x + band_width <= width + 1e-9:
        bands.append((round(x * units), round((x + band_width) * units)))
        x += band_pitch
    if not bands:
        fail(f"no {band_layer} band fits in a die of {width} um")

    # SHAPES ON THE BAND LAYER
    layer_shapes = [shape for shape in shapes if shape[2] == band_layer]
    obstructions = [shape for shape in layer_shapes if shape[1] == "OBS"]
    if not obstructions:
        fail(f"{path} has no {band_layer} obstruction")
    misses = 0
    for number, owner, _, (x0, y0, x1, y1) in layer_shapes:
        for band_x0, band_x1 in bands:
            if x0 < band_x1 and x1 > band_x0 and y1 > 0 and y0 < round(height * units):
                print(f"check_lef_bands: {owner} shape on line {number} "
                      f"({x0 / units:g} to {x1 / units:g} um) lies in the band at "
                      f"{band_x0 / units:g} to {band_x1 / units:g} um")
                misses += 1

    if misses:
        fail(f"{misses} overlaps of {band_layer} shapes with the {len(bands)} reserved bands in {path}")
    print(f"check_lef_bands: PASS, {len(bands)} {band_layer} bands of {band_width:g} um at "
          f"{band_pitch:g} um free of shapes, {len(obstructions)} {band_layer} obstructions "
          f"in the gaps")


if __name__ == "__main__":
    main()
