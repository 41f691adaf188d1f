.. ----------------------------------------------------------------------
.. b0_stripes.rst: B0 reserved M7 stripes, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 15. B0 reserved M7 stripes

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
