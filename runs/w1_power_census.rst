W1: power census of release 2.0
===============================

Release 2.1 starts from where release 2.0 spends its power. We wrote a census that reads a
level's sign-off run folder and sorts the power check's own per-instance table into classes,
then lists the flops on a free-running clock that hardly ever change. It reads three of the
run's outputs and nothing else: the instance table of the power check, the activity table
that the power check was annotated with, and the final netlist. It judges nothing. It fails
on a missing or unreadable input, a netlist instance without a power row, and a clock pin it
cannot trace.

Classes
-------

Each clock pin (flops, clock gates, SRAMs and the hardened lanes) is traced back through
buffers and inverters until it reaches a clock gate's GCLK or an input port of the level.
A flop that reaches a port is free-running at that port's rate, which is half the port's
toggle rate in the activity table. Every buffer and inverter met on the way is a clock
buffer, and so is any buffer or inverter fed from a net found this way. The classes are:

- flops: the flip-flops and latches of the kit
- clock buffers: the tree as traced above
- clock gates: sg13g2_slgcp_1
- SRAMs: RM_IHPSG13_* macros
- hold cells: instances named hold<N>, the names the hold repair gives its cells
- other logic: everything else, apart from fillers, decaps and antenna diodes
- hardened blocks: the four lanes in the top, which the top's table lists with no power

An idle flop is a free-running flop whose Q toggle rate is under 1% of its clock frequency.
Its register group is its name with the bit indices and the synthesis suffix (such as
``$_DFFE_PP0P_``) taken off the last part, so ``u_output.entries[3][17]$_DFFE_PP0P_`` counts
in ``u_output.entries`` and the top's four receivers keep their own groups
(``g_receiver[0].u_up_fifo.entries``).

Run
---

Release 2.0's release run R7 (commit a980a90), its two sign-off run folders read in place::

    make power-census POWER_CENSUS_RUN=/var/cache/ixr-rel20/signoff/ixr_lane
    make power-census POWER_CENSUS_RUN=/var/cache/ixr-rel20/signoff/ixr

Each took about 2.4 s and wrote its report to ``build/checks/power/``. The summary lines::

    power census: ixr_lane, flops 4312 17.19 mW, clock buffers 695 5.96 mW, idle free-running 1615 flops 7.93 mW (largest u_output.entries 560 flops 2.77 mW)
    power census: ixr, flops 3586 14.17 mW, clock buffers 682 6.32 mW, idle free-running 2250 flops 10.16 mW (largest g_receiver[1].u_up_fifo.entries 280 flops 1.39 mW)

.. list-table:: Power by class, run R7
   :header-rows: 1

   * - Class
     - Lane cells
     - Lane (mW)
     - Top cells
     - Top (mW)
   * - flops
     - 4,312
     - 17.19
     - 3,586
     - 14.17
   * - clock buffers
     - 695
     - 5.96
     - 682
     - 6.32
   * - clock gates
     - 7
     - 0.03
     - 6
     - 0.01
   * - SRAMs
     - 3
     - 4.53
     - 4
     - 0.33
   * - hold cells
     - 1,755
     - 0.13
     - 910
     - 0.03
   * - other logic
     - 19,759
     - 3.21
     - 15,881
     - 2.06
   * - hardened blocks
     - 0
     - 0
     - 4
     - 0 (31.05 each in the sign-off total)
   * - fillers and diodes
     - 65,360
     - 0.00
     - 56,966
     - 0.00
   * - total
     - 91,891
     - 31.05
     - 78,039
     - 22.91

The classes add up to the power check's own groups. Flops are its sequential power, clock
buffers and gates its clock power (lane 5.99 mW, top 6.33 mW), hold cells and other logic its
combinational power (3.34 and 2.09 mW), and the SRAMs its macro power in the lane. The top's
total of 147.1 mW adds the four lanes at 31.05 mW each to the 22.91 mW above.

Idle free-running flops
-----------------------

In the lane 2,168 of the 4,312 flops are free-running on clk at 115 MHz, and 1,615 of them
are idle, 7.93 mW or 46% of the flop power. In the top 2,957 of 3,586 are free-running, 2,704
on clk, 157 on hclk (50 MHz) and 96 on tck (20 MHz). Of the top's idle flops, 2,007 (9.76 mW)
are on clk, 147 (0.32 mW) on hclk and all 96 (0.08 mW) on tck.

.. list-table:: Largest idle groups, run R7
   :header-rows: 1

   * - Level
     - Register group
     - Flops
     - mW
   * - lane
     - u_output.entries
     - 560
     - 2.77
   * - lane
     - u_down_fifo.entries
     - 280
     - 1.39
   * - lane
     - estimate_data, refill_din, u_results.write_data, estimate_din
     - 64 each
     - 0.31 to 0.32 each
   * - lane
     - down_entry_reg
     - 35
     - 0.17
   * - top
     - g_receiver[0] and [1].u_up_fifo.entries
     - 280 each
     - 1.39 each
   * - top
     - g_receiver[3].u_up_fifo.entries
     - 274
     - 1.18
   * - top
     - lane_down_data
     - 96
     - 0.48
   * - top
     - u_monitor.window_result, u_detect.gap
     - 80 each
     - 0.40 each
   * - top
     - u_detect.history_read
     - 74
     - 0.36

Only 24 of receiver 2's 280 entries are idle, since that receiver took data in the top's
window. The FIFO entries are the largest single target at both levels, 840 of the lane's
idle flops and 858 of the top's.

Against the figures of the statement of work
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Statement of work
     - Census
   * - lane flops
     - 17.19 mW (4,312)
     - 17.19 mW (4,312)
   * - lane clock buffers, gates
     - 5.96 mW (695), 7
     - 5.96 mW (695), 7
   * - lane SRAMs, logic and buffers
     - 4.53, 3.34 mW
     - 4.53, 3.34 mW (hold cells 0.13 and other logic 3.21)
   * - lane idle
     - 1,615, 7.93 mW
     - 1,615, 7.93 mW
   * - top flops
     - 14.17 mW (3,586)
     - 14.17 mW (3,586)
   * - top clock buffers, gates
     - 6.29 mW (680), 6
     - 6.32 mW (682), 6
   * - top SRAMs, logic
     - 0.33, 2.06 mW
     - 0.33, 2.06 mW (other logic, hold cells apart)
   * - top idle
     - 2,007, 9.76 mW
     - 2,250, 10.16 mW

The lane agrees in every figure. The top's two extra clock buffers are lane 3's latency
buffer (``u_lane3_clk_delay7796``, 0.026 mW), which drives only that lane's clk pin, and the
inverter that clocks ``u_tap.tdo`` on tck's falling edge (``_23754_``, 0.0005 mW). Both are on
clock nets by the trace. The top's idle figure of the statement of work counts the clk domain
alone, and the census's clk domain gives the same 2,007 flops and 9.76 mW. The census adds
the idle flops of hclk and tck, each against its own clock.

An earlier quick script gave 1,679 idle flops and 8.23 mW in the lane because it divided Q's
toggle rate by the clk port's toggle rate, which counts two toggles a cycle. Its test was
therefore under 2% of the cycles, and the census gives the same 1,679 flops at 2%.

Failures seen and what is unchecked
-----------------------------------

The census was seen to fail on bad copies of the lane's inputs under ``build/``::

    power census: FAIL, build/census_bad/ixr_lane/activity/activity.tcl:5000: cannot read 'set "::so::activity(_17204_.A2)" {0, 0}'
    power census: FAIL, build/census_bad/ixr_lane/layout/final.v:105328: the clock of u_engine.shift_hold[10]$_DFF_P_ is driven by u_engine.swap$_DFF_PP0_ (sg13g2_sdfrbpq_2), neither a buffer, an inverter nor a clock gate

``tests/test_power_census.py`` holds a hand-made lane of ten cells that passes, and a
missing activity table, a garbled power row and a flop clocked from another flop, which
must fail. ``make power-census`` on a folder that does not exist fails on the missing
instance table.

- The top's activity window is 8.7 us (about 1,000 cycles of clk and 174 of tck), against
  853 us for the lane. An idle clk flop of the top changed fewer than ten times in the
  window, and no tck flop changed at all, so the top's idle figures rest on a short sample.
- The new steps of ``make signoff`` were run only as a shell excerpt on R7's folders. No
  ``make signoff`` was run with them.
- The census takes the power check's instance power as it is, and glitch power is left out
  there (its notes say so).
