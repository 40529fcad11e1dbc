Nordend-IXR
===========

Nordend-IXR is the interference excision and reconstruction unit of a marine radar
processor. It takes receiver sweeps of 1,024 complex cells, finds the ridges that another
radar's pulses leave after matched filtering, blanks the samples under them and refills
those samples from the targets that remain. Four identical hardened lanes and a top with the
detector, the dispatcher, the collector, the AHB-Lite registers, the TAP and memory BIST are
built in IHP SG13G2 at 140 MHz (115 MHz up to release 2.1).

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   em_derating
   integration
