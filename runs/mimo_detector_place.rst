mimo_detector: floorplan and placement
======================================

The top was placed around the partition abstract and Liberty views from
``build/det_tile/views`` (``make mimo_detector-place``). The partition came in
at 219.888 x 169.830 um, larger than the planned 146 x 112 um, and the top's
outline follows it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die (bounding box)
     - 463.968 x 705.510 um
   * - Core
     - 459.648 x 701.190 um, 2.16 um from the die
   * - Notch
     - 217.728 x 352.620 um, 23.5% of the box
   * - Spine / plain channel
     - 19.872 um / 10.794 um
   * - Partitions
     - ``u_tile0`` R0 (2.160, 352.656), ``u_tile1`` MY (241.920, 352.656),
       ``u_tile2`` R0 (2.160, 533.280), ``u_tile3`` MY (241.920, 533.280)
   * - Placed standard cells
     - 15,954 (2,567 um2), taps aside

Placement regions
-----------------

Regions for the spine and root registers were first set before global
placement. The placer counted every placement blockage of the die against
each region's free area and reported negative utilization; with the notch
and channel blockages moved after global placement it still diverged::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

Without regions it converged in 757 iterations. Regions set after global
placement made the detailed placer fence every other cell out of the root
corner, and it stopped after 30 minutes::

    [INFO DPL-0034] Detailed placement failed on the following 6780 instances:

The registers are therefore guided instead: after global placement each
spine and root register outside its box is moved to the box's edge, and
legalization and a second repair follow. The notch and channel blockages are
added at the same point, and the missing rows keep cells out before it.

Timing
------

Setup at SS and hold at FF, with placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - SS WNS
     - SS TNS
     - FF hold WNS
   * - Trial abstract of the planned 146 x 112 um, no repair after legalization
     - -128.4 ps
     - -1,258 ps
     - -3.6 ps
   * - Same abstract, ``test_mode`` setup excepted, repair after
       legalization
     - +5.3 ps
     - 0
     - -3.6 ps
   * - Partition views, ``scan_en`` timed at 941 ps
     - -301.0 ps
     - -1,108 ps
     - -2.8 ps
   * - Partition views, scan controls' setup excepted
     - +0.1 ps
     - 0
     - -2.1 ps
   * - Same, with slew repair after legalization (current)
     - +19.0 ps
     - 0
     - -2.1 ps

The failing paths of the third run all ended at the partitions' ``scan_en``
pins, whose Liberty setup is 412 ps (the partition's scan enable tree)::

    u_tile3/scan_en (det_tile)            501.16  802.18 -301.01 (VIOLATED)

The first run's failures started at ``test_mode`` and ran through the reset
bypass into every synchronous reset of the top. Both controls change only
between the modes, and sign-off holds them constant in each, so the flow's
SDC drops their setup check and keeps their hold check.

The worst path now runs from ``fac_first`` (470 ps outside) through the load
interlock into ``obs_ready``'s register, +19.0 ps. The merge's output
registers follow at +28 ps. One slew of 333 ps against 320 ps remains after
the last legalization. Hold misses of up to 2.1 ps at FF sit on port
registers (``u_obs.config_word``, ``u_factor.port_data``) and are left to the
repair after the clock tree. All figures rest on the partition's Liberty and
are estimates.

Early sign-off on the placed database (``make mimo_detector-early``) gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed.
The floorplan check (``make mimo_detector-check-floorplan``) passed all 21
items.

.. image:: mimo_detector_placed.png
