# ============================================================================
# test_fill_check.py   Fill rule check on drawn test layouts
# ============================================================================

import os
import subprocess
import sys

import klayout.db as klayout
import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(__file__)), "scripts", "fill_check.py")
PITCH  = 40.0

#   layer   GDS  fill  space  wide space
LAYERS = {
    "li1":  (67, 56,   0.17,  None),
    "met1": (68, 36,   0.14,  0.28),
    "met2": (69, 41,   0.14,  0.28),
    "met3": (70, 34,   0.30,  0.40),
    "met4": (71, 51,   0.30,  0.40),
}

DIFFUSION = (65, 20)
POLY      = (66, 20)


def draw(path, extra=(), left_out=(), unfilled=()):
    """On every layer, in its own row, a 1 um wire and a 5 um wire with a fill
    bar at the spacing beside each, and a 250 um wire across three tiles with
    a long fill bar under it. Extra shapes go in as (layer, kind, box)."""
    layout = klayout.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("che")
    for row, (name, (number, fill, space, wide_space)) in enumerate(LAYERS.items()):
        if name in left_out:
            continue
        y = row * PITCH
        wires = top.shapes(layout.layer(number, 20))
        wires.insert(klayout.DBox(0.0, y, 1.0, y + 20.0))
        wires.insert(klayout.DBox(20.0, y, 25.0, y + 20.0))
        wires.insert(klayout.DBox(0.0, y + 25.0, 250.0, y + 26.0))
        if name in unfilled:
            continue
        bars = top.shapes(layout.layer(fill, 28))
        bars.insert(klayout.DBox(1.0 + space, y, 2.0 + space, y + 4.0))
        bars.insert(klayout.DBox(25.0 + (wide_space or space), y, 26.0 + (wide_space or space), y + 4.0))
        bars.insert(klayout.DBox(40.0, y + 24.0 - space, 240.0, y + 25.0 - space))

    # met1 bars exactly at the width and area rules
    bars = top.shapes(layout.layer(36, 28))
    bars.insert(klayout.DBox(50.0, PITCH, 50.14, PITCH + 1.0))
    bars.insert(klayout.DBox(55.0, PITCH, 55.2, PITCH + 0.415))

    top.shapes(layout.layer(*DIFFUSION)).insert(klayout.DBox(60.0, 0.0, 62.0, 2.0))
    top.shapes(layout.layer(*POLY)).insert(klayout.DBox(60.0, 5.0, 62.0, 7.0))

    for name, kind, box in extra:
        number, fill, _, _ = LAYERS[name]
        layer = layout.layer(fill, 28) if kind == "fill" else layout.layer(number, 20)
        y = list(LAYERS).index(name) * PITCH
        top.shapes(layer).insert(klayout.DBox(box[0], y + box[1], box[2], y + box[3]))
    layout.write(str(path))


def run(path):
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--threads", "2"],
                            capture_output=True, text=True, timeout=300)
    counts = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in LAYERS:
            counts[(words[0], words[1])] = int(words[2])
    return result.returncode, result.stdout, counts


def test_clean_fill_passes(tmp_path):
    draw(tmp_path / "clean.gds")
    status, output, counts = run(tmp_path / "clean.gds")
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS fill"
    assert len(counts) == 26, output
    assert not any(counts.values()), output


# Each case adds shapes in its layer's row and names the markers it must give.
# A fill bar that touches a wire is also at zero distance from it. Tiles
# start 1 um left of the layout, so one tile edge lies at x = 99 um.
CASES = {
    "short":    ([("met2", "wire", (40.0, 0.0, 41.0, 10.0)), ("met2", "fill", (41.0, 0.0, 42.0, 4.0))],
                 {("met2", "short"): 1, ("met2", "to_metal"): 1}),
    "near":     ([("met3", "wire", (40.0, 0.0, 41.0, 10.0)), ("met3", "fill", (41.2, 0.0, 42.2, 4.0))],
                 {("met3", "to_metal"): 1}),
    "wide":     ([("met4", "wire", (40.0, 0.0, 45.0, 10.0)), ("met4", "fill", (45.35, 0.0, 46.35, 4.0))],
                 {("met4", "to_metal"): 1}),
    "close":    ([("met1", "fill", (40.0, 0.0, 41.0, 4.0)), ("met1", "fill", (41.1, 0.0, 42.1, 4.0))],
                 {("met1", "spacing"): 1}),
    "narrow":   ([("met2", "fill", (40.0, 0.0, 40.1, 5.0))],
                 {("met2", "width"): 1}),
    "small":    ([("met1", "fill", (40.0, 0.0, 40.2, 0.3))],
                 {("met1", "area"): 1}),
    "device":   ([("li1", "fill", (60.5, 0.5, 61.5, 1.5))],
                 {("li1", "off_device"): 1}),
    "edge":     ([("met1", "fill", (97.0, 0.0, 98.95, 4.0)), ("met1", "fill", (99.05, 0.0, 101.0, 4.0))],
                 {("met1", "spacing"): 1}),
}


@pytest.mark.parametrize("case", CASES)
def test_bad_fill_fails(tmp_path, case):
    extra, expected = CASES[case]
    draw(tmp_path / f"{case}.gds", extra)
    status, output, counts = run(tmp_path / f"{case}.gds")
    assert status == 1
    assert output.splitlines()[-1] == "FAIL fill"
    assert {key: count for key, count in counts.items() if count} == expected, output


def test_layer_without_fill_is_noted(tmp_path):
    draw(tmp_path / "unfilled.gds", unfilled=("met4",))
    status, output, counts = run(tmp_path / "unfilled.gds")
    assert status == 0, output
    assert "note: no fill on met4 (51/28), checked as empty" in output.splitlines()


def test_missing_layer_fails(tmp_path):
    draw(tmp_path / "no_met4.gds", left_out=("met4",))
    status, output, _ = run(tmp_path / "no_met4.gds")
    assert status == 1
    assert output.startswith("FAIL input: no shapes on met4")


def test_second_top_cell_fails(tmp_path):
    draw(tmp_path / "clean.gds")
    layout = klayout.Layout()
    layout.read(str(tmp_path / "clean.gds"))
    layout.create_cell("spare").shapes(layout.layer(68, 20)).insert(klayout.DBox(0.0, 0.0, 1.0, 1.0))
    layout.write(str(tmp_path / "two_tops.gds"))
    status, output, _ = run(tmp_path / "two_tops.gds")
    assert status == 1
    assert output.startswith("FAIL input")


def test_unreadable_file_fails(tmp_path):
    (tmp_path / "broken.gds").write_bytes(b"not a layout")
    status, output, _ = run(tmp_path / "broken.gds")
    assert status == 1
    assert output.startswith("FAIL input")
