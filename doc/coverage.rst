Code coverage
=============

Line and branch coverage is measured by the sign-off's coverage check over all
twelve runs of the bench, at both levels. A module's instances count as one,
so the four ``det_tile`` copies and the engines of each tile add into the same
counters. Points in constant functions, and in code that parameters switch off
(the neighbour entries that only three or four engines read), are not counted.
No exclusion is written.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``det_tile``
     - 803 of 803, 100%
     - 142 of 142, 100%
     - none
   * - ``mimo_detector``
     - 1023 of 1023, 100%
     - 218 of 219, 99.5%
     - ``test_mode`` side of the reset bypass in ``reset_sync``

The ``test_mode`` branch is taken only in the ``shift`` mode, which the
functional bench does not enter. The scan shift simulation runs on the
netlists and is not counted here.

Figures are from ``make coverage`` on the commit named in the README. The
target runs in CI.
