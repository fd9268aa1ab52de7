det_tile: the flow's own checks on bad inputs
=============================================

``make det_tile-ci`` runs the flow through global placement and then
``det_tile-checks``, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply. The Vt share
is checked after synthesis and placement. Each check was run once on a bad
input from tests/cases and once on the placed tile. The bad inputs were
applied to the placed database of the first placement run
(``build/det_tile/results/3_place.odb``); a case script edits the database in
memory only.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on the bad input
     - Result on the tile
   * - ``check_constraints.tcl``, unmatched objects
     - ``det_tile_misspelled_port.sdc`` (a budget on ``tone_vaild``)
     - exit 1, ``FAIL sdc: [WARNING STA-0366] port 'tone_vaild' not found.``
     - PASS for the flow, func and shift SDCs
   * - ``check_constraints.tcl``, unconstrained endpoints
     - ``det_tile_unconstrained.sdc`` (clock only)
     - exit 1, ``There are 232 input ports missing set_input_delay``,
       146 outputs without output delay, 8,921 unconstrained endpoints
     - PASS
   * - ``check_macros.tcl``
     - ``det_tile_macro_illegal.tcl`` (bank 1 moved onto bank 0, off the
       grid, not fixed)
     - exit 1, ``u_store/u_bank0/u_ram overlaps u_store/u_bank1/u_ram``, off
       the column grid, PLACED
     - PASS, four SRAMs fixed, on grid, inside the core, MY
   * - ``check_supply.tcl``
     - ``det_tile_supply_open.tcl`` (a cell added after global_connect, a
       tap's VDD taken off its net)
     - exit 1, ``late_buffer/VDD is unconnected``,
       ``PHY_EDGE_ROW_149_2_Left_0/VDD is unconnected``
     - PASS, 264,670 supply pins, VDD and VSS grids in one piece
   * - ``vt_share.py``
     - ``det_tile_slvt_heavy.v``, ``det_tile_unknown_cell.v``, a missing file
     - exit 1: ``SLVT share 66.7% is over 28%``; ``MYSTERY_CELL ... is neither
       a kit cell, a macro nor a module``; ``No such file``
     - PASS, 3.3% SLVT at placement

Commands, from the project root::

    CHECK_SDC=tests/cases/det_tile_misspelled_port.sdc DET_TILE_ODB=build/det_tile/results/3_place.odb \
      DET_TILE_BUILD=build/det_tile openroad -no_init -exit flow/det_tile/check_constraints.tcl
    CHECK_SDC=tests/cases/det_tile_unconstrained.sdc DET_TILE_ODB=... openroad -no_init -exit flow/det_tile/check_constraints.tcl
    CHECK_CASE=tests/cases/det_tile_macro_illegal.tcl DET_TILE_ODB=... openroad -no_init -exit flow/det_tile/check_macros.tcl
    CHECK_CASE=tests/cases/det_tile_supply_open.tcl DET_TILE_ODB=... openroad -no_init -exit flow/det_tile/check_supply.tcl
    python3 flow/det_tile/vt_share.py tests/cases/det_tile_slvt_heavy.v

The supply check also failed once on a real database: the first placement of
the flow left the port and repair buffers without supply connections
(``place10932/VDD is unconnected``), because they are added after the power
grid. The flow now runs ``global_connect`` after global and detailed
placement. The macro check likewise caught the first SRAM column, whose y
origin was on the 2.16 um grid from the core origin instead of the die
origin, so the M4 pins were off their tracks.

In shift mode the endpoint part of the constraint check is not run.
OpenSTA passes no clock edge through the kit's ICG while its test enable is
held at 1, so the registers behind the clock gates are unclocked in this
timer (741 unconstrained endpoints on a first test), while sign-off times
them. Only the unmatched-object part is applied to the shift SDC.

The clean CI run (``make det_tile-ci BUILD=build/det_tile/ci THREADS=4``, from
an empty build folder) took 19 min 20 s: synthesis 4 min 35 s, floorplan
3 min 30 s, global placement 9 min 30 s, checks about 1 min.
