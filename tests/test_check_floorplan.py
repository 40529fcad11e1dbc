import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layouts import FLOORPLAN_LANE, write  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


@pytest.fixture
def good(tmp_path):
    return write("floorplan_lane", tmp_path / "floorplan_lane.def")


def run(def_file, *options):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file),
               "--lef", str(CASES / "floorplan.lef"), "--settings", str(CASES / "floorplan_settings.tcl"), *options]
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


def test_strap_in_east_band_fails(tmp_path):
    result = run(moved(tmp_path, "( 200000 10080 ) ( 200000 524160 )", "( 1500000 10080 ) ( 1500000 524160 )"))
    assert result.returncode == 1
    assert "FAIL  keepout/east_band" in result.stdout


def test_unstitched_chain_fails(tmp_path):
    result = run(moved(tmp_path, "( u_ports/up_data_reg SCD ) ", ""), "--scan")
    assert result.returncode == 1
    assert "FAIL  scan/coverage" in result.stdout


def test_missing_settings_fails(good):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(good), "--lef", str(CASES / "floorplan.lef")]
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
