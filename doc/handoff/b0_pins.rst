.. ----------------------------------------------------------------------
.. b0_pins.rst: B0 pin map, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 fd39f0577c3fba84); not edited by hand.

.. table:: Table 11. B0 pin map

   ====================== ===== ===== ==== ========= =======
   group                  edge  layer pins from (um) to (um)
   ====================== ===== ===== ==== ========= =======
   IOTLB requests         west  M4    77   99.372    166.380
   IOTLB requests         west  M6    53   99.344    166.288
   IOTLB completions      west  M4    77   98.316    168.972
   IOTLB completions      west  M6    53   98.320    168.976
   IOTLB invalidations    west  M4    59   116.268   129.036
   IOTLB invalidations    west  M6    35   116.240   129.168
   fabric snoops          east  M4    34   98.508    168.972
   fabric snoops          east  M6    24   98.576    168.976
   snoop responses        east  M4    2    123.468   124.620
   snoop responses        east  M6    4    122.896   124.688
   AXI4 read address      east  M4    43   105.516   162.924
   AXI4 read address      east  M6    35   106.000   162.576
   AXI4 read data         east  M4    305  98.316    160.620
   AXI4 read data         east  M6    216  98.320    160.656
   register ring in       south M5    16   177.900   179.340
   register ring out      south M5    16   177.612   222.636
   scan in                south M5    16   37.548    362.892
   scan out               south M5    16   52.716    348.492
   scan and test controls south M5    2    222.828   229.644
   clocks and resets      south M5    4    170.412   235.116
   ====================== ===== ===== ==== ========= =======
