#!/usr/bin/env python3
import argparse
import gzip
import json
import re
from pathlib import Path

SIGNAL_PIN_LIMIT = 5
RESERVED_TRACK_PERIOD = 4

LEVELS = {
    "lane": {"trunk_layers": ("M5", "M6"), "top_layer": "M6"},
    "slice": {"trunk_layers": ("M6", "M7"), "top_layer": "M7"},
}


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def lef_signal_pins(path):
    cells = {}
    cell = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = {"class": "", "pins": {}}
            cells[words[1]] = cell
        elif cell is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            cell["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
            cell["pins"][pin] = "SIGNAL"
        elif words[0] == "USE" and pin is not None:
            cell["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    signal = {}
    for name, cell in cells.items():
        if not cell["class"].startswith("CORE") or "WELLTAP" in cell["class"]:
            continue
        signal[name] = sorted(p for p, use in cell["pins"].items()
                              if use not in ("POWER", "GROUND"))
    return signal


def liberty_signal_pins(path):
    pins = {}
    cell = None
    for match in re.finditer(r"^\s*(cell|pin|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", read_text(path), re.M):
        kind, name = match.groups()
        if kind == "cell":
            cell = name
            pins[cell] = set()
        elif kind == "pin" and cell is not None:
            pins[cell].add(name)
    return pins


def track_grid(tech_lef, tracks_tcl, layer):
    pitch = offset = None
    inside = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif inside and words and words[0] == "PITCH":
            pitch = float(words[1])
        elif inside and words and words[0] == "OFFSET":
            offset = float(words[1])
    offset_source = "technology LEF"
    # the kit's LEF gives M7 no OFFSET, so take the one that the routing tracks are made with
    if offset is None:
        offset_source = Path(tracks_tcl).name
        for line in Path(tracks_tcl).read_text().splitlines():
            words = line.split()
            if words[:2] == ["make_tracks", layer]:
                offset = float(words[words.index("-x_offset") + 1])
                track_pitch = float(words[words.index("-x_pitch") + 1])
                if abs(track_pitch - pitch) > 1e-6:
                    raise SystemExit(f"{layer} pitch {pitch} in the LEF, {track_pitch} in {tracks_tcl}")
    if pitch is None or offset is None:
        raise SystemExit(f"no pitch or offset found for {layer}")
    return pitch, offset, offset_source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vt", nargs="+", default=["L", "R", "SL"])
    args = parser.parse_args()

    platform = Path(args.platform)
    tech_lef = platform / "lef/asap7_tech_1x_201209.lef"
    tracks_tcl = platform / "openRoad/make_tracks.tcl"
    vt_names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

    lef_pins = {}
    lef_files = []
    for vt in args.vt:
        path = platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
        lef_files.append(path)
        lef_pins.update(lef_signal_pins(path))

    lib_pins = {}
    lib_files = []
    for vt in args.vt:
        for path in sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_*_{vt_names[vt]}_SS_nldm_*.lib*")):
            lib_files.append(path)
            lib_pins.update(liberty_signal_pins(path))

    padded = []
    mismatched = []
    for name, pins in sorted(lef_pins.items()):
        if name in lib_pins and not set(pins) <= lib_pins[name]:
            mismatched.append(name)
        if len(pins) >= SIGNAL_PIN_LIMIT:
            padded.append((name, pins))
    if mismatched:
        raise SystemExit("LEF and Liberty disagree on the signal pins of " + ", ".join(mismatched))

    pitch, offset, offset_source = track_grid(tech_lef, tracks_tcl, "M7")
    width = pitch / 2

    out = Path(args.out)
    for level, settings in LEVELS.items():
        folder = out / level
        folder.mkdir(parents=True, exist_ok=True)

        with open(folder / "padded_cells.txt", "w") as handle:
            handle.write(f"# cells with {SIGNAL_PIN_LIMIT} or more signal pins: {len(padded)} of {len(lef_pins)}\n")
            handle.write("# cell signal_pins pins\n")
            for name, pins in padded:
                handle.write(f"{name} {len(pins)} {','.join(pins)}\n")

        min_layer, max_layer = settings["trunk_layers"]
        with open(folder / "rules.tcl", "w") as handle:
            handle.write(f"set rule_padded_masters {{{' '.join(name for name, _ in padded)}}}\n")
            handle.write("set rule_padding_sites 1\n")
            handle.write(f"set rule_clock_trunk_layers {{{min_layer} {max_layer}}}\n")
            handle.write(f"set rule_top_layer {settings['top_layer']}\n")
            handle.write(f"set rule_reserved_layer M7\n")
            handle.write(f"set rule_reserved_pitch {pitch * RESERVED_TRACK_PERIOD:.4f}\n")
            handle.write(f"set rule_reserved_offset {offset:.4f}\n")
            handle.write(f"set rule_reserved_width {width:.4f}\n")

        with open(folder / "rules.json", "w") as handle:
            json.dump({"padded_masters": [name for name, _ in padded], "padding_sites": 1,
                       "clock_trunk_layers": [min_layer, max_layer], "top_layer": settings["top_layer"],
                       "reserved_layer": "M7", "reserved_pitch": round(pitch * RESERVED_TRACK_PERIOD, 4),
                       "reserved_offset": offset, "reserved_width": width}, handle, indent=1)

        families = {}
        for name, _ in padded:
            family = re.sub(r"x\w*_ASAP7_75t_\w+$", "", name)
            families[family] = families.get(family, 0) + 1
        uses_m7 = settings["top_layer"] in ("M7", "M8", "M9")
        with open(folder / "summary.txt", "w") as handle:
            handle.write(f"level {level}\n")
            handle.write(f"read {tech_lef}\n")
            for path in lef_files + lib_files:
                handle.write(f"read {path}\n")
            handle.write(f"\ncells in the LEFs: {len(lef_pins)}, with Liberty views: {sum(1 for n in lef_pins if n in lib_pins)}\n")
            handle.write(f"cells with {SIGNAL_PIN_LIMIT} or more signal pins, padded one site each side: {len(padded)}\n")
            for family, count in sorted(families.items()):
                handle.write(f"  {family:12s} {count}\n")
            handle.write(f"\nclock trunk layers: {min_layer} to {max_layer}\n")
            handle.write(f"signal layers: M1 to {settings['top_layer']}\n")
            handle.write(f"\nM7 track pitch {pitch} um (technology LEF), offset {offset} um ({offset_source})\n")
            handle.write(f"reserved: track k where k mod {RESERVED_TRACK_PERIOD} = 0, at x = {offset} + {pitch * RESERVED_TRACK_PERIOD:.3f} * n um, "
                         f"{width} um wide, over the whole outline\n")
            if not uses_m7:
                handle.write("this level routes no signal on M7, so its outline keeps every M7 track free\n")
        print((folder / "summary.txt").read_text())


if __name__ == "__main__":
    main()
