Electromigration derating
=========================

The transceiver runs sealed at the masthead on continuous watch, so the supply grid of
Nordend-IXR must last 20 years at a junction temperature of 125 C. The technology LEF of the
IHP SG13G2 kit gives one DC current density limit per metal and via layer. We treat those
limits as rated for 10 years at 105 C and derate them to our target with Black's law. This
note fixes the factor before any floorplan or grid is drawn, and the grid is sized from it.

Model
-----

Black's law gives the median time to failure of a line as

.. math::

   \mathrm{MTTF} = A \, J^{-n} \exp\left(\frac{E_a}{k T}\right)

with the current density :math:`J`, the absolute temperature :math:`T`, Boltzmann's constant
:math:`k = 8.617 \times 10^{-5}` eV/K, and a prefactor :math:`A` that holds the line's
geometry and microstructure. The specification fixes :math:`n = 2` and :math:`E_a = 0.85` eV.

- The form of the law, and its link between lifetime and current density, is the one used
  throughout *Diffusivity variation in electromigration failure* (Dwyer, Microelectronics
  Reliability 52, 2012), Section 1.
- An exponent of 2 belongs to failure limited by void nucleation, where the stress model of
  Korhonen gives a lifetime proportional to :math:`J^{-2}`. *Solute-Aware Stochastic Korhonen
  Model of Electromigration in Wide vs Near-Bamboo Al-Cu Lines* (Introduction, and Results,
  section "Apparent Black's-law exponent") finds fitted exponents of 2.0 to 2.05 for lines that
  fail at the cathode. That paper is a simulation study.
- Where the growth of an existing void limits the life, the exponent is near 1
  (*Chip Foundry Services Request Assessment: Electromigration*, section "EDA Electromigration
  Signoff"). The same lives and temperatures with :math:`n = 1` would give a factor of 0.135
  in place of 0.367. We follow the specification's :math:`n = 2` and note this as the main
  caveat of the figure.
- The same assessment (table of interconnect systems) gives 0.55 to 0.70 eV for subtractive
  aluminium and 0.80 to 0.95 eV for damascene copper. The kit's Metal1 has a sheet resistance
  of 0.135 ohm/sq at 0.40 um thickness, about 5.4 uohm cm, which points to an aluminium alloy
  stack. A higher activation energy gives a stronger derating from 105 C to 125 C, so 0.85 eV
  is on the safe side for such a stack (0.70 eV would give 0.412).

Derivation
----------

Both conditions describe the same line, so :math:`A` cancels when the two lifetimes are
divided. With the rated point (10 years, :math:`J_r`, :math:`T_r`) and the target
(20 years, :math:`J_t`, :math:`T_t`):

.. math::

   \frac{20}{10} = \left(\frac{J_t}{J_r}\right)^{-2}
   \exp\left(\frac{E_a}{k}\left(\frac{1}{T_t} - \frac{1}{T_r}\right)\right)

.. math::

   \frac{J_t}{J_r} = \sqrt{\frac{10}{20}\,
   \exp\left(\frac{E_a}{k}\left(\frac{1}{T_t} - \frac{1}{T_r}\right)\right)}

The steps in numbers:

=========================================  ===========================
Quantity                                    Value
=========================================  ===========================
:math:`T_r` (105 C)                         378.15 K
:math:`T_t` (125 C)                         398.15 K
:math:`1/T_t - 1/T_r`                       0.0025116 - 0.0026445 = -1.32837e-4 1/K
:math:`E_a/k`                               0.85 / 8.617e-5 = 9864.2 K
exponent                                    -1.31033
:math:`\exp(\ldots)`                        0.26973
times 10/20                                 0.134865
square root, :math:`J_t/J_r`                **0.36724**
=========================================  ===========================

The temperature alone accounts for a factor of 0.519 and the doubled life for 0.707.

We keep every grid wire and via under 70% of the derated limit, which gives the bar used by
every check:

.. math::

   0.7 \times 0.36724 = 0.25707 \approx 0.257

of the LEF's DCCURRENTDENSITY. In lifetime terms the 70% bar buys a factor of
:math:`1/0.7^2 = 2.04`, which at 125 C and 0.85 eV is the same as about 11.8 K of extra
heating. It is meant to cover local Joule heating of the straps, current crowding at via
arrays and the spread of lifetimes about the median. It is not a margin on the model itself.

Limits by layer
---------------

The table lists every metal and via layer of the technology LEF (the contact layer Cont has
no DC limit there). Metal limits are in mA per um of drawn width, via limits in mA a cut.

==========  ============  ===============  =======================  ========================
Layer       LEF value     Unit             Derated (x 0.367)        Bar, 70% (x 0.257)
==========  ============  ===============  =======================  ========================
Metal1      1             mA/um            0.367                    0.257
Via1        0.4           mA a cut         0.147                    0.103
Metal2      2             mA/um            0.734                    0.514
Via2        0.4           mA a cut         0.147                    0.103
Metal3      2             mA/um            0.734                    0.514
Via3        0.4           mA a cut         0.147                    0.103
Metal4      2             mA/um            0.734                    0.514
Via4        0.4           mA a cut         0.147                    0.103
Metal5      2             mA/um            0.734                    0.514
TopVia1     1.4           mA a cut         0.514                    0.360
TopMetal1   15            mA/um            5.509                    3.856
TopVia2     10            mA a cut         3.672                    2.571
TopMetal2   16            mA/um            5.876                    4.113
==========  ============  ===============  =======================  ========================

The bar column uses the unrounded factor 0.25707. For example, a 10 um TopMetal2 strap may
carry 41.1 mA in the check, which is 32.9 mA at the measured peak power because the check
scales the power by 1.25.

Check of the quoted figures
---------------------------

The first planning figures quoted Metal5 0.51 mA/um, TopMetal1 3.86 mA/um, TopMetal2 4.11
mA/um and Via4 0.10 mA a cut as the LEF's values. The LEF gives 2, 15, 16 and 0.4. The
quoted figures are the 70% bars of those layers (0.514, 3.856, 4.113 and 0.103), not the LEF
values. The bar of 0.257 is therefore right, but it must be applied to the LEF values above
and never to the quoted figures, which would derate twice.

The kit writes a single DCCURRENTDENSITY value for each cut layer, without a table by cut
area. We read it as current per cut. Read as mA per um\ :sup:`2` of cut, it would allow
0.014 mA through a 0.19 um Via4 cut, under 4% of the 0.40 mA that a minimum 0.20 um Metal4
wire may carry, which no via rule of this kind intends. The per-cut reading is an assumption
and the EM script states it in its report.

Length effects
--------------

Short lines can outlive the rule because the back stress of a blocked line halts the drift
below a critical product of current density and length (*Length Effects on the Reliability of
Dual-Damascene Cu Interconnects*, Wei et al., Section IV.A). The same paper (Sections IV.C,
IV.D and V) finds no length below which every copper line is immortal, and lifetimes that are
shortest for lines of intermediate length. *Diffusivity variation in electromigration failure*
(Section 5.2) shows how the critical stress and length vary along real lines. We therefore
take no credit for short segments. Every segment of the grid is held to the bar whatever its
length.

Sizing of the top's grid
------------------------

The top's grid is sized from the current that each part carries at 1.25 times the measured
peak (149.2 mW), against the bars above.

- A Metal1 rail of 0.44 um may carry 0.257 x 1 x 0.44 = 0.113 mA. A stacked via from a
  TopMetal1 strap takes a rail's current from both sides, at most 0.226 mA, which three
  cuts of 0.103 mA carry on Via1 to Via4 and one cut of 0.360 mA on TopVia1. The stacks
  have three cuts a layer.
- The stacks' resistance matters as well. With 14 cuts a layer (about 6 ohm a stack) the
  rails under lane 1 joined a strap that carries lane 1's current to the hub's straps, and
  a rail took up to 0.17 mA of that current (run T7). With three cuts (about 28 ohm) the
  rails carry their cells' current and little else.
- A west tap feeds about 33 mA into one TopMetal2 strap, the whole of what 10 um may carry
  (41.1 mA at 1.25 times). That strap is 20 um wide from the die edge to the lane.
- A south tap feeds 10 to 13 mA at peak through a TopMetal2 stub from the die edge to its
  strap. The stubs are 10 um wide like the straps, and carry at most 38% of the bar (run E5).

=========================================  ========  ============  ===========  ===========
Item (run T10)                             Size      Bar           Worst        Share
=========================================  ========  ============  ===========  ===========
Metal1 rail                                0.44 um   0.113 mA      0.071 mA     63%
Rail stack, Via1 to Via4                   3 cuts    0.309 mA      0.079 mA     26%
Rail stack, TopVia1                        3 cuts    1.08 mA       0.079 mA     7%
TopMetal1 strap of the top                 6 um      23.1 mA       7.5 mA       33%
Metal5 strap over a history SRAM           2 um      1.03 mA       0.36 mA      35%
TopVia2 array onto a lane's strap          10 cuts   25.7 mA       11.5 mA      45%
TopMetal2 strap                            10 um     41.1 mA       23.1 mA      56%
TopMetal2 strap at a west tap              20 um     82.3 mA       42.1 mA      51%
Lane's TopMetal1 strap beside a west tap   4 um      15.4 mA       14.9 mA      97%
=========================================  ========  ============  ===========  ===========

The last row is the lane's own first strap, where a west tap's current enters the lane. The
check holds the solver's slanted link there to the full 4 um of the strap, although the
current divides up and down the strap from the via.

Where the figures are used
--------------------------

- The power grids of the lane and the top are sized so that no strap or via array exceeds the
  bar at 1.25 times the composed peak power. Strap widths and via counts in the grid scripts
  follow from this note and the sizing above.
- The project's EM script reads the current tables that the sign-off power and IR run writes
  for every grid wire and via at the composed peak load, scales them by 1.25 and compares each
  with the bar of its layer. It fails on any item above the bar, on a layer it does not know
  and on a table it cannot read.
- The clock trunks are drawn at twice minimum width and spacing for RMS heating. They carry AC
  current and are outside this DC check.

Figures of the release build
----------------------------

The build of release 3.3 (run R19, ``make signoff SIGNOFF_RECORD=1`` at commit a9c7e66)
keeps the factor of 0.367 and the bar of 0.257. Its EM check passes at both levels. The
worst item of the lane is a VDD Metal1 rail at (1,049.6, 521.6) um in the lane's frame, at
76.8% of the bar, and that of the top a VSS Metal1 rail in the south strip at
(1,411.2, 121.0) um, at 80.7%. The top's TopMetal1 reads 76.1% and its TopMetal2 52.6%.
Every layer and via with its worst place, the peak windows, the drops of both levels and
their sum are printed by ``make peak-report`` and kept in the run's record.
