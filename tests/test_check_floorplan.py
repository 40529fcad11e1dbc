import re
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layouts import FLOORPLAN_LANE, write  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BANDS = ROOT / "flow" / "lane" / "bands.tcl"
VSS_STRAP = "( 500000 10080 ) ( 500000 524160 )"


def band_spans():
    """The lane's strap-free bands as the flow gives them, in um."""
    spans = {}
    for line in BANDS.read_text().splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        if len(words) == 4 and words[0] == "set" and words[1].startswith("band_"):
            spans[words[1]] = (float(words[2]), float(words[3]))
    return spans


@pytest.fixture
def good(tmp_path):
    return write("floorplan_lane", tmp_path / "floorplan_lane.def")


def run(def_file, *options, bands=BANDS):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file),
               "--lef", str(CASES / "floorplan.lef"), "--settings", str(CASES / "floorplan_settings.tcl"), *options]
    if bands is not None:
        command += ["--bands", str(bands)]
    return subprocess.run(command, capture_output=True, text=True)


def moved(tmp_path, old, new):
    text = FLOORPLAN_LANE
    assert old in text
    bad = tmp_path / "bad.def"
    bad.write_text(text.replace(old, new))
    return bad


def clocked_through_inverters(tmp_path, count):
    """The lane case with the clock of up_data_reg behind a chain of inverters."""
    text = FLOORPLAN_LANE
    cells = "".join(f"- u_ports/clock_inverter{index} sg13g2_inv_1 + PLACED ( {1550000 + 1440 * index} 25200 ) N ;\n"
                    for index in range(count))
    nets = ["- clk ( PIN clk ) ( u_ports/down_data_reg CLK ) ( u_ports/clock_inverter0 A ) + USE CLOCK ;"]
    nets += [f"- clock_stage{index} ( u_ports/clock_inverter{index - 1} Y ) ( u_ports/clock_inverter{index} A ) + USE CLOCK ;"
             for index in range(1, count)]
    nets.append(f"- clock_leaf ( u_ports/clock_inverter{count - 1} Y ) ( u_ports/up_data_reg CLK ) + USE CLOCK ;")
    old_clock = "- clk ( PIN clk ) ( u_ports/down_data_reg CLK ) ( u_ports/up_data_reg CLK ) + USE CLOCK ;"
    assert old_clock in text
    text = text.replace("COMPONENTS 6 ;\n", f"COMPONENTS {6 + count} ;\n" + cells)
    text = text.replace(old_clock, "\n".join(nets)).replace("NETS 8 ;", f"NETS {8 + count} ;")
    changed = tmp_path / f"inverters{count}.def"
    changed.write_text(text)
    return changed


def test_good_lane_passes(good):
    result = run(good, "--scan")
    assert result.returncode == 0, result.stdout
    assert "floorplan targets met" in result.stdout


def test_pin_on_west_edge_fails(tmp_path):
    result = run(moved(tmp_path, "PLACED ( 1560000 0 ) N", "PLACED ( 0 300000 ) E"), "--scan")
    assert result.returncode == 1
    assert "FAIL  pins/sides: 1 pins off their side: down_data[0]" in result.stdout


def test_north_sram_mirrored_fails(tmp_path):
    result = run(moved(tmp_path, "FIXED ( 814560 332820 ) N", "FIXED ( 814560 332820 ) FS"))
    assert result.returncode == 1
    assert "FAIL  macros/u_reconstructed/u_macro" in result.stdout


def test_good_lane_holds_both_bands(good):
    result = run(good)
    assert "pass  keepout/band_west: 0 TopMetal1 shapes" in result.stdout
    assert "pass  keepout/band_east: 0 TopMetal1 shapes" in result.stdout


@pytest.mark.parametrize("band", ["band_west", "band_east"])
def test_strap_in_each_band_fails(tmp_path, band):
    low, high = band_spans()[band]
    x = round((low + high) / 2 * 1000)
    result = run(moved(tmp_path, VSS_STRAP, f"( {x} 10080 ) ( {x} 524160 )"))
    assert result.returncode == 1
    assert f"FAIL  keepout/{band}: 1 TopMetal1 shapes" in result.stdout
    other = ({"band_west", "band_east"} - {band}).pop()
    assert f"pass  keepout/{other}" in result.stdout


@pytest.mark.parametrize("band", ["band_west", "band_east"])
def test_strap_at_band_edge(tmp_path, band):
    """A 2 um strap whose edge meets the band passes; one unit further in, it fails."""
    low, _ = band_spans()[band]
    edge = round(low * 1000) - 1000
    result = run(moved(tmp_path, VSS_STRAP, f"( {edge} 10080 ) ( {edge} 524160 )"))
    assert f"pass  keepout/{band}" in result.stdout, result.stdout
    result = run(moved(tmp_path, VSS_STRAP, f"( {edge + 1} 10080 ) ( {edge + 1} 524160 )"))
    assert result.returncode == 1
    assert f"FAIL  keepout/{band}: 1 TopMetal1 shapes" in result.stdout


def test_pin_in_band_fails(tmp_path):
    low, high = band_spans()["band_east"]
    x = round((low + high) / 2 * 1000)
    result = run(moved(tmp_path, "FIXED ( 500000 267120 ) N", f"FIXED ( {x} 267120 ) N"))
    assert result.returncode == 1
    assert f"FAIL  keepout/band_east: 1 TopMetal1 shapes in {low:.2f} to {high:.2f} um: pin VSS" in result.stdout


def test_bands_file_missing_fails(good, tmp_path):
    result = run(good, bands=tmp_path / "absent.tcl")
    assert result.returncode == 1
    assert "FAIL  bands: cannot read" in result.stdout


def test_bands_not_given_fails(good):
    result = run(good, bands=None)
    assert result.returncode == 1
    assert "FAIL  bands: the lane's strap-free bands are not given" in result.stdout


def test_band_missing_fails(good, tmp_path):
    bands = tmp_path / "bands.tcl"
    bands.write_text("\n".join(line for line in BANDS.read_text().splitlines() if "band_east" not in line))
    result = run(good, bands=bands)
    assert result.returncode == 1
    assert "FAIL  bands: cannot read" in result.stdout and "no band_east" in result.stdout


def test_unread_band_line_fails(good, tmp_path):
    bands = tmp_path / "bands.tcl"
    bands.write_text(re.sub(r"set band_east \{([^}]*)\}", r"set band_east [list \1]", BANDS.read_text()))
    assert "[list" in bands.read_text()
    result = run(good, bands=bands)
    assert result.returncode == 1
    assert "FAIL  bands: cannot read" in result.stdout


def test_unstitched_chain_fails(tmp_path):
    result = run(moved(tmp_path, "( u_ports/up_data_reg SCD ) ", ""), "--scan")
    assert result.returncode == 1
    assert "FAIL  scan/coverage" in result.stdout


def test_missing_settings_fails(good):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(good), "--lef", str(CASES / "floorplan.lef"),
               "--bands", str(BANDS)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL  layers/settings" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run(tmp_path / "absent.def")
    assert result.returncode == 1
    assert "FAIL  def" in result.stdout


def test_inverter_pair_in_clock_tree_passes(tmp_path):
    result = run(clocked_through_inverters(tmp_path, 2), "--scan")
    assert result.returncode == 0, result.stdout
    assert "pass  scan/domains" in result.stdout


def test_single_clock_inverter_fails(tmp_path):
    result = run(clocked_through_inverters(tmp_path, 1), "--scan")
    assert result.returncode == 1
    assert "FAIL  scan/domains: 1 chains mix clocks or edges" in result.stdout


def top_with_wire(tmp_path, points):
    """A bare top whose one signal net runs through the given points."""
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN ixr ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;",
        "COMPONENTS 0 ;", "END COMPONENTS", "PINS 0 ;", "END PINS",
        "NETS 1 ;", f"- link ( PIN a ) + ROUTED Metal3 {points} ;", "END NETS", "END DESIGN", ""])
    path = tmp_path / "top.def"
    path.write_text(text)
    return path


def test_top_wire_outside_notch_passes(tmp_path):
    result = run(top_with_wire(tmp_path, "( 100000 500000 ) ( 990000 * ) ( * 1900000 )"))
    assert "pass  keepout/wires: 0 of 1 routed signal nets" in result.stdout


def test_top_wire_into_notch_fails(tmp_path):
    result = run(top_with_wire(tmp_path, "( 100000 1500000 ) ( 1500000 * )"))
    assert result.returncode == 1
    assert "FAIL  keepout/wires: 1 of 1 routed signal nets run into the northeast quarter: link" in result.stdout
