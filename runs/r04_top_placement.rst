.. ============================================================================
.. r04_top_placement.rst : top placement and global-route probe
.. ============================================================================

R04 Top placement and global-route probe
========================================

The top was placed on commit 39dad83, which holds the change below, and routed
globally as a probe (``make groute-top``, THREADS=4): synthesis 24 s,
floorplan 24 s, placement 205 s, global route 40 s. The tile row stands
directly on the 39 um band, the chains are stitched (R03), and repair now
also sees ``test_mode`` free, whose net to the reset synchronizers' bypass
muxes had been left unbuffered like the scan enable:

.. code-block:: text

   u_core_reset/_09_/A2                  320.00  391.93  -71.93 (VIOLATED)

The placement report then reads:

.. code-block:: text

   cells        21472
   taps         7113
   macros       24
   Design area 21171 um^2 30% utilization.
   worst slack max 151.5
   tns max 0.0
   worst slack min -137.0

The global route has no overflow on any layer (usage 3.9% at most, on M3),
and ``scripts/pin_access.py`` finds a guide on the pin's own layer at every
top pin:

.. code-block:: text

   pin_access: 42 east pins reached on their own layer
   pin_access: 1031 south pins reached on their own layer
   pin_access: 46 west pins reached on their own layer
   pin_access: 1119 of 1119 pins reached

The pin check was seen to fail once. Before it mapped ports to their nets it
missed the nine ``scan_out`` pins, whose nets keep the last flop's name
after stitching, and on ``tests/cases/pin_access/moved_pin.csv`` (one pin
moved 20 um) it reports ``not reached: llr_data[100] (south, M4)`` and exits
1.

======================== ============ ============ =================
Figure (SS, func)        placed       global route plan
======================== ============ ============ =================
WNS                      +151.5 ps    +131.9 ps    >= -47 ps (5%)
TNS                      0            0            0
Hold, ideal clocks       -137.0 ps    -137.5 ps    met after the tree
Overflow                 not routed   0            0
Cells (no taps)          21,472       21,398       12,000 planned
Utilization of the die   30%          30%
======================== ============ ============ =================

The worst hold paths are the ``ring_clk`` synchronizer stages against the
150 ps hold uncertainty, which the clock tree and hold repair have to
settle. Not run: clock trees, detailed routing, the FF corner, IR drop and
every sign-off check beyond ``--early``.
