Hand-off views of the UHD derivative
====================================

The view flow of the base part (``flow/views.mk``, ``flow/views.tcl``) ran
for the first time on the derivative, on its routed layout in ``build/pnr``.
That layout was built from commit 849d6c3, and no input of a layout stage has
changed since. Each layout stamp was recomputed by hand before the runs and
matched the one in ``build/pnr``, and every make below got ``-o`` on the ECO
database and the GDS, so that no layout stage could start::

   make views views-timing check-lef test-check-lef test-views-timing VIEW_THREADS=3 \
     -o build/pnr/eco.odb -o build/pnr/final.gds
   make pin-order VIEWS_COMMIT=849d6c3 VIEW_THREADS=3 -o build/pnr/eco.odb -o build/pnr/final.gds
   make views-timing-weak VIEW_THREADS=3 -o build/pnr/eco.odb -o build/pnr/final.gds

``VIEW_THREADS=3`` kept each session to three threads beside other runs on
the machine. The views stamp holds the thread count, so a later ``make
views`` with the default of four builds the views again (1 min 53 s here).
``make views-timing`` took 2 min 14 s for the three corners.

Fixes
-----

``make check-lef`` could not run. The derivative's committed pin order
table, ``doc/pin_order_uhd.rst``, did not exist yet, and the check stopped on
``FileNotFoundError: [Errno 2] No such file or directory:
'doc/pin_order_uhd.rst'``. ``make pin-order`` wrote it from the final DEF,
named by the layout's commit 849d6c3 rather than the checkout's.

The check also held the abstract against its own DEF and table only, so a
derivative whose pins left the base part's order would have passed. We added
``--base`` to ``scripts/check_lef.py``, which holds the abstract's pins
against the base part's table (``doc/pin_order.rst``) by name, direction,
edge and order. ``flow/views.mk`` passes it for every part but the base part.
Positions and layers are not compared, since both move with the die.
``make test-check-lef`` now also trades ``fab_out_data[7]`` and ``[8]`` in a
copy of the base part's table and sees the check fail::

   MISS base: east edge row 8 is ('fab_out_data[8]', 'output') in the base part, the LEF gives ('fab_out_data[7]', 'output')

``scripts/pin_order.py`` titled every table *longridge-dptx edge pin order*.
The derivative's is now *longridge-dptx UHD edge pin order*, and the base
part's title is unchanged.

The GDS of the views is a copy of ``build/pnr/final.gds``, made by the same
make after the merge. The copy now goes through a file of its own, so that
no reader sees a part of it.

Results
-------

Every view was written under the derivative's name. The abstract check
passed::

   pass abstract build/pnr/views/longridge_dptx_uhd.lef: 1497 signal pins, 79 M9 supply straps,
   size 216.324 by 174.42 um, pins and order of doc/pin_order.rst, 0 misses

Against the base part, the names, directions and order agree on every edge.
On the west edge 314 of the 582 pins are on the other layer (``M4`` against
``M6``), because the fabric input's alternation starts on ``M4`` here.

``make views-timing``, the model's slack minus the routed block's at every
port in ps, with the forwarded clocks' rising edge at the pin (model and
block):

.. list-table::
   :header-rows: 1

   * - Corner
     - Result
     - Outputs, setup
     - Outputs, hold
     - Inputs, setup
     - Inputs, hold
     - ``phy_hclk`` late
   * - SS
     - pass, 2,900 checks
     - -4.96 to +0.20
     - -6.31 to +0.65
     - -3.17 to +0.63
     - -2.67 to +0.35
     - 320.81, 320.82
   * - TT
     - pass, 2,900 checks
     - -7.07 to +0.09
     - -7.87 to +0.48
     - -1.81 to +0.42
     - -2.35 to +0.10
     - 237.42, 237.39
   * - FF
     - pass, 2,900 checks
     - -8.35 to +0.09
     - -8.68 to +0.43
     - -1.23 to +0.32
     - -2.33 to -0.02
     - 191.85, 191.84

``make test-views-timing`` failed the model with ``px_ready``'s late arcs 5 ps
fast (``OPTIMISTIC px_ready setup: model 361.01, block 356.05, by 4.96 ps``),
the garbled block report and the missing corner, each for its reason.

The view flow measured a held slew lag of 2.26 ps on ``lclk`` at SS, a wire
allowance of up to 3.47 ps on the inputs and a shared clock credit of 31.6
to 39.6 ps on the AXI ports and 36.5 ps on the PHY ports. The hold buffer
report gives 4,661 buffers, 307.42 um2 and 3.77% of the 8,153.9 um2 of
standard cells (``lclk`` 3,274, hclk 158, ``pxclk`` 303, ``fclk`` 926).

Weaker drivers
--------------

``make views-timing-weak`` runs the same comparison with other port drivers
and loads. ``scripts/model_timing.tcl`` takes them from ``PORT_DRIVER``,
``HELD_DRIVER`` (``test_mode`` and ``scan_en``) and ``PORT_LOAD``. A corner
fails there only if it has no report. Results at SS (TT and FF stayed within
1 ps in the first and third runs, and the second ran at SS only):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Held test controls
     - Outputs
     - Optimistic checks
     - Largest (ps)
     - Forwarded clocks' late arrival (ps)
   * - ``BUFx2``
     - ``BUFx2``
     - 15 fF
     - 964 of 2,900
     - 1.74 (``fab_out_data[285]`` setup)
     - 2.10
   * - ``BUFx4``
     - ``BUFx2``
     - 10 fF
     - 406
     - 1.34
     - 2.06
   * - ``BUFx2``
     - ``BUFx4``
     - 15 fF
     - 14
     - 1.26 (``fab_in_data[338]`` setup)
     - 0.05

With every input on ``BUFx2`` the failures were 544 fabric output setup
checks (up to 1.74 ps), 379 fabric input hold checks (1.73 ps), 25 pixel input
hold checks (1.12 ps), 14 fabric input setup checks and both forwarded
clocks::

   OPTIMISTIC phy_hclk late arrival: model 329.38, block 331.48
   OPTIMISTIC s_axi_hclk late arrival: model 338.25, block 340.32

Most of it comes from the held test controls. ``test_mode`` carries 29.6 fF
of wire to the clock muxes on the derivative, and the timer carries its slew
although the net is held: 145 ps at the pin with a ``BUFx4``, 273 ps with a
``BUFx2``. The muxes' outputs then leave with a slower edge at SS (``lclk``
33.3 against 37.9 ps, ``fclk`` 31.6 against 35.3 ps), and every clock
arrives later in the block. The models take this lag from the constraints'
``BUFx4``, so they hold for that driver only.

The 14 fabric input setup checks that remain with a ``BUFx4`` on the test
controls come from the port driver itself. On ``fab_in_data[338]`` the
``BUFx2`` takes 16.81 ps in the block and 15.53 ps at the model's pin. Of the
1.28 ps, 0.80 ps is the block's 5% late derate on the driver, which the
comparison applies to the block run only, and 0.48 ps the driver's delay into
the pin's RC wire where the model has a lumped pin capacitance of the same
4.35 fF.

Release 1.0's models came out 1.2 ps optimistic on the fabric ports and
1.5 ps on the forwarded clocks under the same drivers (run record
*Hand-off views*), which fits the same causes, but its layout was not timed
again. The integration notes now ask for a ``BUFx4`` on ``test_mode`` and
``scan_en``, or 2 ps of margin on the fabric and pixel ports and the
forwarded clocks.

Not checked
-----------

No top read the derivative's views. The models cover ``func`` only. The
merge of ``final.gds`` in ``flow/route.mk`` writes the file in place and takes
no lock, so two makes started by hand in the same build folder with a stale
GDS stamp would both merge it; within one make, and within ``make
signoff``, the views wait for the one merge. The view flow was not run again
on the base part after these changes. Its ``check-lef`` command line is
unchanged, and the new settings of ``scripts/model_timing.tcl`` are read only
where they are set.
