# ============================================================================
# test_density.py   Window density check on drawn test layouts
# ============================================================================

import csv
import os
import subprocess
import sys

import klayout.db as klayout
import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(__file__)), "scripts", "density.py")
SIDE   = 1400.0

#   layer  drawing  fill
LAYERS = {
    "diff": (65, 23),
    "poly": (66, 28),
    "li1":  (67, 56),
    "met1": (68, 36),
    "met2": (69, 41),
    "met3": (70, 34),
    "met4": (71, 51),
    "met5": (72, 59),
}


def draw(path, densities, boundary=True, fill_layers=()):
    """Stripes 10 um apart on every layer, as wide as the density asks.
    Layers named in fill_layers are drawn on their fill datatype."""
    layout = klayout.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("che")
    for name, (number, fill) in LAYERS.items():
        layer = layout.layer(fill, 28) if name in fill_layers else layout.layer(number, 20)
        width = 10.0 * densities.get(name, 0.5)
        for step in range(int(SIDE / 10.0)):
            top.shapes(layer).insert(klayout.DBox(step * 10.0, 0.0, step * 10.0 + width, SIDE))
    if boundary:
        top.shapes(layout.layer(235, 4)).insert(klayout.DBox(0.0, 0.0, SIDE, SIDE))
    layout.write(str(path))


def run(path, *options):
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--threads", "2", *options],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def draw_columns(path, spine_met3, macro_met3=0.5, turned=False):
    """Two macro columns 420 um wide at the die's edges, and met3 in the spine
    between them at the given density. A turned macro is drawn lying and
    placed rotated by 90 degrees."""
    layout = klayout.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("che")
    macro = layout.create_cell("sram")
    lying = klayout.DTrans(klayout.DTrans.M45) if turned else klayout.DTrans()
    macro.shapes(layout.layer(235, 4)).insert(klayout.DBox(0.0, 0.0, 420.0, SIDE).transformed(lying))
    for name, (number, _) in LAYERS.items():
        width = 10.0 * (macro_met3 if name == "met3" else 0.5)
        for step in range(42):
            stripe = klayout.DBox(step * 10.0, 0.0, step * 10.0 + width, SIDE)
            macro.shapes(layout.layer(number, 20)).insert(stripe.transformed(lying))
    for left in (0.0, SIDE - 420.0):
        place = klayout.DTrans(klayout.DTrans.R90, left + 420.0, 0.0) if turned else klayout.DTrans(left, 0.0)
        top.insert(klayout.DCellInstArray(macro.cell_index(), place))
    for name, (number, _) in LAYERS.items():
        width = 10.0 * (spine_met3 if name == "met3" else 0.5)
        for step in range(42, 98):
            top.shapes(layout.layer(number, 20)).insert(klayout.DBox(step * 10.0, 0.0, step * 10.0 + width, SIDE))
    top.shapes(layout.layer(235, 4)).insert(klayout.DBox(0.0, 0.0, SIDE, SIDE))
    layout.write(str(path))


def outside_rows(output):
    """Rows of the spine windows outside the macros, by layer."""
    lines = output.splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith("spine windows outside"))
    return lines[start], {line.split()[0]: line.split() for line in lines[start + 2:-1]}


def test_even_layout_passes(tmp_path):
    draw(tmp_path / "even.gds", {})
    status, output = run(tmp_path / "even.gds")
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS density"


def test_fill_datatype_counts(tmp_path):
    draw(tmp_path / "filled.gds", {}, fill_layers=("met3", "met5"))
    status, output = run(tmp_path / "filled.gds")
    assert status == 0, output


def test_sparse_layer_fails(tmp_path):
    draw(tmp_path / "sparse.gds", {"met4": 0.2})
    status, output = run(tmp_path / "sparse.gds")
    assert status == 1
    assert output.splitlines()[-1] == "FAIL density"
    assert any(line.startswith("met4") and " 20.0% " in line for line in output.splitlines())


def test_dense_layer_fails(tmp_path):
    draw(tmp_path / "dense.gds", {"met5": 0.8})
    status, output = run(tmp_path / "dense.gds")
    assert status == 1
    assert output.splitlines()[-1] == "FAIL density"


def test_missing_boundary_fails(tmp_path):
    draw(tmp_path / "open.gds", {}, boundary=False)
    status, output = run(tmp_path / "open.gds")
    assert status == 1
    assert output.startswith("FAIL input")


def test_unreadable_file_fails(tmp_path):
    (tmp_path / "broken.gds").write_bytes(b"not a layout")
    status, output = run(tmp_path / "broken.gds")
    assert status == 1
    assert output.startswith("FAIL input")


def test_spine_windows_apart(tmp_path):
    draw_columns(tmp_path / "spine.gds", 0.2)
    status, output = run(tmp_path / "spine.gds", "--macro", "sram")
    lines = output.splitlines()
    assert status == 1
    assert "spine 420.00 to 980.00 um: 77 windows centred over it, 44 over the macros" in lines
    spine = next(line for line in lines if line.split()[:2] == ["met3", "spine"])
    assert int(spine.split()[6]) == 77
    assert any(line.split()[:2] == ["met3", "macros"] for line in lines)


def test_poly_has_no_limit(tmp_path):
    draw(tmp_path / "poly.gds", {"poly": 0.05})
    status, output = run(tmp_path / "poly.gds")
    assert status == 0, output
    assert any(line.split()[:2] == ["poly", "all"] and "none" in line for line in output.splitlines())


def test_missing_macro_fails(tmp_path):
    draw(tmp_path / "even.gds", {})
    status, output = run(tmp_path / "even.gds", "--macro", "sram")
    assert status == 1
    assert output.startswith("FAIL input: no macro sram")


@pytest.mark.parametrize("turned", [False, True])
def test_outside_density_leaves_macros_out(tmp_path, turned):
    draw_columns(tmp_path / "sparse_macros.gds", 0.4, macro_met3=0.05, turned=turned)
    status, output = run(tmp_path / "sparse_macros.gds", "--macro", "sram")
    title, rows = outside_rows(output)
    assert status == 1
    assert title.endswith("footprints 20.0% to 40.0% of each window")
    spine = next(line.split() for line in output.splitlines() if line.split()[:2] == ["met3", "spine"])
    assert spine[3] == "26.0%"
    assert rows["met3"][1:5] == ["outside", "40.0%", "40.0%", "40.0%"]
    assert rows["met3"][6] == "0"
    assert rows["met4"][3:5] == ["50.0%", "50.0%"]


def test_outside_density_decides_nothing(tmp_path):
    draw_columns(tmp_path / "dense_macros.gds", 0.32, macro_met3=0.55)
    status, output = run(tmp_path / "dense_macros.gds", "--macro", "sram")
    _, rows = outside_rows(output)
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS density"
    assert rows["met3"][3:5] == ["32.0%", "32.0%"]
    assert rows["met3"][6] == "77"


def test_windows_file_gives_outside_density(tmp_path):
    draw_columns(tmp_path / "sparse_macros.gds", 0.4, macro_met3=0.05)
    run(tmp_path / "sparse_macros.gds", "--macro", "sram", "--windows", str(tmp_path / "windows.tsv"))
    with open(tmp_path / "windows.tsv") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    assert len(rows) == 8 * 121
    spine = [row for row in rows if row["layer"] == "met3" and row["windows"] == "spine"]
    assert len(spine) == 77
    assert {row["outside_density"] for row in spine} == {"0.4000"}
    assert {row["macro_share"] for row in spine} == {"0.2000", "0.3000", "0.4000"}
    assert all(row["macro_share"] == row["outside_density"] == "-" for row in rows if row["windows"] == "macros")
