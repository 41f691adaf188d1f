.. ----------------------------------------------------------------------
.. a0_stripes.rst: A0 reserved M7 stripes, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 d97419273a68b5d1); not edited by hand.

.. table:: Table 10. A0 reserved M7 stripes

   ============================ =======
   item                         value
   ============================ =======
   layer                        M7
   stripes                      35
   width (um)                   3.840
   pitch (um)                   11.520
   height (um)                  267.300
   first stripe, west side (um) 3.240
   last stripe, east side (um)  398.760
   share of the die width       33.5%
   ============================ =======
