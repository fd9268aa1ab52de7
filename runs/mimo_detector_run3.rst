mimo_detector run 3: placement on the views of det_tile run 3
=============================================================

The top was placed again on commit 9ad121b with the abstract and Liberty
views written from det_tile run 3 (``make det_tile-abstract``, then
``make mimo_detector-place``, 6 minutes on 8 threads). The partition is
3 um narrower and 2.7 um lower than in run 2, so the outline shrank with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 views
     - Run 3 views
   * - Setup at SS, WNS / TNS
     - +19.0 / 0 ps
     - -83.3 / -83.3 ps
   * - Hold at FF, WNS / TNS
     - -2.1 / -9.5 ps
     - -3.3 / -21.5 ps
   * - Notch
     - 23.5% of the box
     - 216.0 x 349.4 um, 23.4%
   * - Plain channel
     - 10.794 um
     - 10.830 um, empty
   * - Floorplan check
     - 21 of 21
     - FLOORPLAN PASS (0 failed)
   * - ``signoff run --early``
     - SIGNOFF PARTIAL
     - SIGNOFF PARTIAL

The one failing path runs from ``fac_first`` (470 ps of external delay)
through the window logic into ``u_factor.port_valid``::

    470.0  470.0 ^ input external delay
     48.6  585.0 ^ _17297_/Y (OA211x2_ASAP7_75t_L)
     48.2  633.2 ^ wire6876/Y (BUFx16f_ASAP7_75t_L)
    260.5  893.7 ^ u_factor.port_valid$_SDFF_PN0_/D (DFFHQNx3_ASAP7_75t_R)   slew 786 ps, 61 fF
                   -83.3   slack (VIOLATED)

The register stands far from its input pin at the end of a 61 fF wire that
the repair left with one buffer and a slew of 786 ps. Every other endpoint
meets setup (the next is +3.9 ps in the merge). The same check with
``scan_en`` and ``test_mode`` held at 0 gives the same figure, so it is a
functional path. The fix is to keep the factor port registers beside the
leg's west edge, as the spine registers are guided to their boxes, and to
repair the slew on that net; it was not run in this session.
