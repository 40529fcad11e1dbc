import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

NETLIST = r"""module ixr_lane (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clk_leaf;
 wire gated;
 wire \u_fifo.entries[0] ;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_fifo.u_gate.u_cell  (.GATE(d),
    .SCE(1'b0),
    .CLK(clk_leaf),
    .GCLK(gated));
 sg13g2_sdfrbpq_1 \u_fifo.entries[0][1]$_DFFE_PP0P_  (.Q(\u_fifo.entries[0] ),
    .CLK(clk_leaf),
    .D(d));
 sg13g2_sdfrbpq_1 \u_fifo.entries[1][1]$_DFFE_PP0P_  (.Q(b),
    .CLK(clk_leaf),
    .D(\u_fifo.entries[0] ));
 sg13g2_sdfrbpq_1 \count_reg[0]$_DFF_P_  (.Q(c),
    .CLK(COUNT_CLOCK),
    .D(b));
 sg13g2_sdfrbpq_1 \u_fifo.out[0]$_DFFE_PP0P_  (.Q(q),
    .CLK(gated),
    .D(c));
 sg13g2_dlygate4sd3_1 hold1 (.A(c),
    .X(e));
 sg13g2_nand2_1 _1_ (.A(e),
    .B(b),
    .Y(f));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_macro  (.A_CLK(clk_leaf),
    .A_ADDR({f,
    b}));
endmodule
"""

POWER = {"clkbuf_0_clk": ("sg13g2_buf_8", 2e-4), "u_fifo.u_gate.u_cell": ("sg13g2_slgcp_1", 1e-5),
         "u_fifo.entries[0][1]$_DFFE_PP0P_": ("sg13g2_sdfrbpq_1", 5e-6),
         "u_fifo.entries[1][1]$_DFFE_PP0P_": ("sg13g2_sdfrbpq_1", 5e-6),
         "count_reg[0]$_DFF_P_": ("sg13g2_sdfrbpq_1", 8e-6), "u_fifo.out[0]$_DFFE_PP0P_": ("sg13g2_sdfrbpq_1", 1e-6),
         "hold1": ("sg13g2_dlygate4sd3_1", 1e-7), "_1_": ("sg13g2_nand2_1", 3e-7),
         "u_macro": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 1e-3), "FILLER_0_8": ("sg13g2_fill_8", 0.0)}

ACTIVITY = r"""set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(d)" {1e+06 0.5}
set "::so::activity(u_fifo.entries\[0\]\[1\]\$_DFFE_PP0P_.Q)" {100000 0.1}
set "::so::activity(u_fifo.entries\[1\]\[1\]\$_DFFE_PP0P_.Q)" {100000 0.1}
set "::so::activity(count_reg\[0\]\$_DFF_P_.Q)" {5e+07 0.5}
set "::so::activity(u_fifo.out\[0\]\$_DFFE_PP0P_.Q)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
"""


def run_folder(folder, count_clock="clk_leaf"):
    for part in ("power", "activity", "layout"):
        (folder / part).mkdir(parents=True)
    rows = [f"{name}\t{cell}\t0.0\t0.0\t0.0\t{watts}" for name, (cell, watts) in POWER.items()]
    (folder / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "\n".join(rows) + "\n")
    (folder / "activity" / "activity.tcl").write_text(ACTIVITY)
    (folder / "layout" / "final.v").write_text(NETLIST.replace("COUNT_CLOCK", count_clock))


def census(folder):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_census.py"), str(folder)],
                          capture_output=True, text=True)


def test_good_run(tmp_path):
    run_folder(tmp_path)
    result = census(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    for expected in ("flops                  4     0.02", "clock buffers          1     0.20",
                     "clock gates            1     0.01", "SRAMs                  1     1.00",
                     "hold cells             1     0.00", "other logic            1     0.00",
                     "physical only          1     0.00", "total                 10     1.23"):
        assert expected in lines
    assert "Free-running flops 3, on clk 100.00 MHz (3 flops); gated flops 1." in lines
    assert f"{'u_fifo.entries':<48} {2:>6} {0.01:>8.3f}" in lines
    assert lines[-1] == ("power census: ixr_lane, flops 4 0.02 mW, clock buffers 1 0.20 mW, idle free-running "
                         "2 flops 0.01 mW (largest u_fifo.entries 2 flops 0.01 mW)")


def test_missing_activity_fails(tmp_path):
    run_folder(tmp_path)
    (tmp_path / "activity" / "activity.tcl").unlink()
    result = census(tmp_path)
    assert result.returncode == 1
    assert "activity.tcl: cannot read" in result.stderr


def test_garbled_power_line_fails(tmp_path):
    run_folder(tmp_path)
    table = tmp_path / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("\t1e-07", "\tn/a"))
    result = census(tmp_path)
    assert result.returncode == 1
    assert "instances.tsv:8: cannot read 'hold1" in result.stderr


def test_clock_from_a_flop_fails(tmp_path):
    run_folder(tmp_path, count_clock="b")
    result = census(tmp_path)
    assert result.returncode == 1
    assert "final.v:24: the clock of count_reg[0]$_DFF_P_ is driven by u_fifo.entries[1][1]$_DFFE_PP0P_" \
        in result.stderr
