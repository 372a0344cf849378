=======================================================
P2: Clock gates for the hold enables
=======================================================

P1 showed about 10,500 enable multiplexers for the global hold and a worst
placed slack of -97 ps in the lanes' first products. The synthesis was changed
to infer integrated clock gates from the hold enables, with each gate's test
enable moved to ``scan_en``. Both runs below used the same snapshot of the RTL
(the control units as committed in 6321268) and the flow of 642e713.

The figures are listed in the following table.

=============================  ==============  ==============
Figure                         Enable muxes    Clock gates
=============================  ==============  ==============
Cells at synthesis             75,735          66,786
Area at synthesis (um2)        33,674          32,839
Clock gates inferred           0               1,390
Placed WNS at SS (ps)          -147.5          -13.1
Placed TNS at SS (ps)          -16,712         -57.1
Equivalence with the RTL       pass            pass
=============================  ==============  ==============

The 1,390 gates cover about 9,800 register bits. The hold register copies now
drive gate enables instead of thousands of multiplexer selects, and every gate
enable met setup at placement with at least 170 ps to spare (ideal clocks).
The worst remaining endpoints were in the lanes and the Doppler squarer:

.. code-block:: text

   lanes[1].u_lane.error_level_i[21]/D        -13.12 (VIOLATED)
   u_doppler.square_difference[32]/D          -11.50 (VIOLATED)
   lanes[1].u_lane.error_level_i[19]/D        -10.07 (VIOLATED)
   lanes[0].u_lane.channel_level_q[20]/D       -4.59 (VIOLATED)

WNS is within the 47 ps (5% of the period) that the trial netlist needed, so
no pipeline stage was added. The gate clocks arrive earlier than the flops'
after the clock tree, which the enable margin has to cover; that is checked
after the tree.

A second variant that also allowed the AOI and OAI cells of the xp sizes gave
+2.9 ps, but put about 23,000 weak cells into the design that layout repair
may not resize, so it was not adopted. About 13,700 inverters remain behind
the QN-only scan flops, because registers keep their polarity.
