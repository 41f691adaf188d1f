.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst: cell count and the choice of WALKERS
.. ----------------------------------------------------------------------

=======================================
R01 First synthesis and WALKERS sizing
=======================================

The first synthesis of the whole RTL, at the planned 40 walkers, gave far
more cells than the plan's estimate of 80,000 instances. The walker pool was
then synthesized alone at two sizes to find the cost of one walker.

The counts are listed in Table 1. They come from the synthesis script of
tools/ at SS, with registers kept and clock gates in.

.. table:: Table 1. Synthesized cells

   ============================== ======= ========= ==========
   build                          walkers cells     registers
   ============================== ======= ========= ==========
   whole block                    40      131,377   32,383
   whole block                    48      150,832
   whole block                    16      86,897
   walker pool and crossbar       40      85,566    21,087
   walker pool and crossbar       16      36,655    10,843
   ============================== ======= ========= ==========

One walker costs about 2,040 cells against the plan's 1,250, and the logic
outside the walkers about 55,000 against 30,000. About 395 registers of
each walker need an inverter, because the kit's flip-flops have only an
inverted output. The pool's shared logic (four 16-way or 40-way completion
selects, the 204-bit select of the oldest walk's lines, the age matrix and
the completion lanes) grows with the walker count as well.

No value within the accepted range of 16 to 48 comes near 80,000 instances,
and the sign-off machine fits about 110,000 synthesized cells. WALKERS was
set to 16, the nearest value, which gives 86,897 synthesized cells. The
throughput target then becomes one walk every two cycles.
