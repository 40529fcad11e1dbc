import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES = {"u_lane0": (100, 100), "u_lane1": (300, 100), "u_lane2": (100, 300), "u_lane3": (300, 300)}
EM_TABLE = """Currents are scaled by 1.25 and held to 0.257 of the technology LEF's DCCURRENTDENSITY.

Layer        Items      Bar     Worst Unit   Share of bar  Over  Worst item
Metal1         120    0.257    0.1940 mA/um        75.5%     0  VSS Metal1 wire 0.440 um wide at (12.000, 5.000), table line 7
TopVia2         12    2.570    1.2386 mA/cut       48.2%     0  VSS TopVia2 via of 10 cuts at (55.040, 86.880), table line 90
EM check: PASS
"""


def run_folder(folder, name, die_um, limit_pct, nodes, lanes=None, notes=()):
    """A sign-off run of one level: report.json, the two voltage tables and the layout's DEF."""
    (folder / "ir").mkdir(parents=True)
    (folder / "layout").mkdir()
    worst = {rail: max(nodes[rail], key=lambda node: node[3]) for rail in nodes}
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{worst[rail][3] / 12:.5g} % (at most {limit_pct}), {worst[rail][3]} mV at "
                      f"{worst[rail][0]} ({worst[rail][1]}, {worst[rail][2]})"} for rail in nodes]
    report = {"name": name, "checks": {
        "power": {"status": "pass", "items": [], "figures": {"power_mw": {"value": 31.36}},
                  "notes": ["activity is counted from 100 to 200 ns of the run's 1000", *notes]},
        "ir": {"status": "pass", "items": items,
               "figures": {"ir_drop_mv": {"value": 1.2}, "ir_drop_pct": {"value": 0.1}}, "notes": []}}}
    (folder / "report.json").write_text(json.dumps(report))
    for rail, rows in nodes.items():
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for instance, x, y, drop in rows:
            volts = 1.2 - drop / 1000 if rail == "VDD" else drop / 1000
            lines.append(f"{instance},{rail},Metal1,{x},{y},{volts:.6f}")
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
    components = "".join(f"    - {lane} ixr_lane + FIXED ( {x * 1000} {y * 1000} ) N ;\n"
                         for lane, (x, y) in (lanes or {}).items())
    (folder / "layout" / "final.def").write_text(
        f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {die_um * 1000} {die_um * 1000} ) ;\n"
        f"COMPONENTS {len(lanes or {})} ;\n{components}END COMPONENTS\n")


def make_runs(tmp_path, top_vdd_drop=6.0):
    lane = {"VDD": [("_1_", 10, 10, 1.5), ("_2_", 50, 50, 0.2)], "VSS": [("_1_", 10, 10, 1.4)]}
    top = {"VDD": [(name, x + 50, y + 50, 5.0) for name, (x, y) in LANES.items()] + [("_9_", 20, 20, 2.0)],
           "VSS": [(name, x + 50, y + 50, 4.0) for name, (x, y) in LANES.items()]}
    top["VDD"][1] = ("u_lane1", 350, 150, top_vdd_drop)
    run_folder(tmp_path / "ixr_lane", "ixr_lane", 100, 0.6, lane)
    run_folder(tmp_path / "ixr", "ixr", 500, 1, top, LANES, ["each ixr_lane counts with the 31.36 mW of its own run"])
    (tmp_path / "ixr.toml").write_text('[power]\nsources.VDD = [["TopMetal2", 1.0, 60.0]]\n'
                                       'sources.VSS = [["TopMetal2", 1.0, 40.0]]\n')
    for rail, y in (("VDD", 60.0), ("VSS", 40.0)):
        (tmp_path / "ixr" / "ir" / f"{rail}.current.csv").write_text(
            "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
            f"TopMetal2,5.0,{y},TopMetal2,65.0,{y},0.0125\nTopMetal1,65.0,{y},TopMetal1,65.0,{y + 60},0.0100\n")
    for level in ("lane", "top"):
        (tmp_path / f"{level}.txt").write_text(EM_TABLE)


def report(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "peak_report.py"), "--lane-run", str(tmp_path / "ixr_lane"),
               "--top-run", str(tmp_path / "ixr"), "--lane-em", str(tmp_path / "lane.txt"),
               "--top-em", str(tmp_path / "top.txt"), "--top-config", str(tmp_path / "ixr.toml")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_runs_pass(tmp_path):
    make_runs(tmp_path)
    result = report(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_lane1  VDD   6.00 mV  1.50 mV  7.50 mV" in result.stdout
    assert "peak report: PASS, worst summed drop 7.50 mV" in result.stdout
    assert "VDD  (1, 60)" in result.stdout and "12.5     15.6" in result.stdout


def test_tap_away_from_the_grid_fails(tmp_path):
    make_runs(tmp_path)
    (tmp_path / "ixr.toml").write_text('[power]\nsources.VDD = [["TopMetal2", 300.0, 60.0]]\n'
                                       'sources.VSS = [["TopMetal2", 1.0, 40.0]]\n')
    result = report(tmp_path)
    assert result.returncode == 1
    assert "from the grid's nearest node" in result.stdout


def test_node_over_the_bar_fails(tmp_path):
    make_runs(tmp_path, top_vdd_drop=13.0)
    result = report(tmp_path)
    assert result.returncode == 1
    assert "over or missing: ixr VDD drop 1.083% is over 1%" in result.stdout
    assert "u_lane1  VDD  13.00 mV  1.50 mV 14.50 mV" in result.stdout


def test_sum_over_the_bar_fails(tmp_path):
    make_runs(tmp_path, top_vdd_drop=11.99)
    (tmp_path / "ixr_lane" / "ir" / "VDD.voltage.csv").write_text(
        "Instance,Terminal,Layer,X location,Y location,Voltage\n_1_,VDD,Metal1,10,10,1.1925\n")
    result = report(tmp_path)
    assert result.returncode == 1
    assert "u_lane1 VDD summed drop 19.49 mV is over 19.20 mV" in result.stdout


def test_missing_em_report_fails(tmp_path):
    make_runs(tmp_path)
    (tmp_path / "top.txt").unlink()
    result = report(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout and "top.txt" in result.stdout


def test_unreadable_voltage_fails(tmp_path):
    make_runs(tmp_path)
    table = tmp_path / "ixr" / "ir" / "VSS.voltage.csv"
    table.write_text(table.read_text() + "u_lane9,VSS,Metal1,1,1,high\n")
    result = report(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout
