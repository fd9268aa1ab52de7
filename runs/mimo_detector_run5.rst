mimo_detector runs 5 to 9: a spine that routes
==============================================

Run 4 of the top did not route: global route on M2 to M7 kept 39,043
overflowing gcells in the 20 um spine. Runs 5 to 9 changed the spine's bus
structure, the global placer's view of the spine, the placement of the pair
registers, the scan entry and the spine's width, each from what the run
before it showed. All ran with 4 threads on the views of the routed partition
after its second ECO round.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 5 (RTL of 9ad834b)
     - one forward bus registered at the root and beside each pair, one
       return bus merged beside each pair and at the root
     - 12,132 cells placed, setup +30.5 ps (ideal clock); global route still
       overflowed in 10,831 gcells after 10 extra iterations, all at the
       spine's foot, where the placement peaked at 95%; stopped
   * - 6
     - a partial blockage of 20% over the spine for global placement only,
       which kept the merge out of it
     - root corner at 55% at most; setup +1.3 ps placed; global route with
       0 overflow after 3 extra iterations; detailed route 0 violations after
       6 iterations (57 min, 13 GB); sign-off and flat timing below
   * - 7 and 8 (RTL of ec0e8b1)
     - each pair register level with the partition pins that it serves; the
       scan entry registers and lockup latches in the RTL
     - setup +0.8 ps placed; global route stuck at about 1,300 overflowing
       gcells (1 to 3 tracks each) through the partition's dense pin groups
       after 19 extra iterations; stopped
   * - 9 (spine 24.6 um)
     - the spine widened from 20 to 24.6 um (within the floorplan check's 15
       to 25 um); die 465.3 x 699.0 um, notch 23.2%
     - setup +1.5 ps placed; 2,893 hold buffers at the tree; global route with
       0 overflow after 1 extra iteration (3.85% of the resources), setup
       +6.9 ps after repair
