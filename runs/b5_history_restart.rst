B5: the history restart run on releases 1.0 and 1.1
====================================================

The testbench run ``history_restart`` plays the restart scene of the test cases: sweeps
under the reset configuration, the first commit of a real code, a change between two real
codes, a threshold-only commit, a repeated commit, hresetn alone twice with the
configuration restored at once, and six commits of the first code around the sof of the
first sweep after the reset code. A gap of 4,000 cycles before each sof lets the detector
idle between sweeps, so ACTIVITY bit 9 as read just before bit 8 rises tells whether
detection is on for each sweep.

Each meeting of a sof with a commit or with hresetn leaves the sweep's set open between the
outcomes that the interface allows (:doc:`interface`, History restart). For hresetn the
bench notes the hclk edge at which each restore write lands and takes the set that the
slave's own commit copies in the fourth hclk cycle, so the sweep can run under the reset
code (the restored code then restarts the history), under that copied set (nothing
restarts) or under the restored set. An outcome must fit both ACTIVITY bit 9 and every
sweep on vid, and exactly one may. The generator checks with the model that a sweep under
the copied set (restored CODE_LO, or CODE_LO and CODE_HI, with the reset thresholds) has no
ridge and passes unchanged, and that every other sweep keeps its output, so the case files
are unchanged.

Release 1.0
-----------

Run B5a (``sh tb/run_bench.sh`` on a copy with the model, cases and testbench of the patch in eco/ and the RTL of release 1.0) fails as it should.
The first sweep under the real code writes reconstructed samples over the target at cell
180, outside the intervals that the lane admitted, and the run stops at its limit of 20
errors in that sweep (237 us), before the outcome check::

    ERROR at 236888.1 ns in history_restart: lane 3 sweep 3: reconstructed sample 180
      written outside the admitted intervals
    ...
    BENCH FAIL after 20 errors

The other eleven runs pass.

Release 1.1
-----------

Run B5 takes the same tree with ``rtl/ixr.sv`` and ``rtl/ixr_dispatch.sv`` of the patch, which
is the copy that ``make eco-copy`` writes, and all twelve runs pass. In the first hresetn trial the restore's CODE_LO landed at the
second hclk edge after hresetn and CODE_HI at the fourth, so the slave's own commit carried
the restored CODE_LO with CODE_HI and THRESHOLDS at reset. Sweep 12 took that set, passed
unchanged and restarted nothing. In the second trial the first write landed at the sixth
edge, sweep 18 ran under the reset code, and the history restarted at sweep 19::

    detection on for each sweep, from ACTIVITY: 00000011111111111110001110001110001100011100011100011100011
    allowed outcomes: 2 fit ACTIVITY, 1 of them fit vid
    sweep 12, hresetn, restore landed at hclk edges 2 4 6 8 after it, own commit copies
      4562854a00000000ffff0100: sof 18 cycles after hresetn ended, COMMIT read 0 after 45:
      under the restored code with the reset thresholds, from the slave's own commit
    sweep 18, hresetn, restore landed at hclk edges 6 8 10 12 after it, own commit copies
      0000000000000000ffff0100: sof 18 cycles after hresetn ended, COMMIT read 0 after 49:
      under the reset code
    120904 checks, 0 errors, 59 vid sweeps, 9232.2 us

Both outcomes of a commit at a sweep's start were seen again (reset code at offsets -3 and
0, the real code at 4, 8, 12 and after COMMIT read 0). The four-state simulator gives the
same detection sequence and outcomes, and passes.

The widened check was seen to fail. With the copied set taken as the reset code, so that
the sweep under it is not allowed, the four-state run on release 1.1 failed on sweep 12 as
the earlier record of this run did::

    ACTIVITY fits 1 allowed outcomes, and vid fits none of them
    sweep 12 (case sweep 12), detection on under a real code, not excised as the model:
      0 samples changed in its ridges, 0 elsewhere

=========================================  ===========  =============================
Figure                                     B5a (1.0)    B5 (1.1)
=========================================  ===========  =============================
Errors, first one                          20, sweep 3  0
Detection in ACTIVITY fits an outcome      not reached  yes (2 outcomes)
ACTIVITY and vid fit one outcome           not reached  yes
Other runs                                 11 passed    11 passed
history_restart                            FAIL         pass
=========================================  ===========  =============================

Not seen: the outcome with no sof between the slave's own commit and the restored commit
for hresetn (both trials had one), a copy that carries CODE_HI as well, and a sweep whose
sof comes before the own commit completes. The bound that no sweep after a meeting starts
before COMMIT reads 0 has not been seen to fail.
