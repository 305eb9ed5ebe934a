Releases
========

A release is named by its commit on main. No tag is pushed with the repository, so a clone
of main holds none, and these records name none.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 26 40

   * - release
     - commit
     - RTL
     - layouts
     - record
   * - 1.0
     - 7a71dc2
     - b8c5493
     - tile T4, top B9
     - runs/release-1.0.rst: SIGNOFF PASS at both levels, release runs with
       signoff/pending empty
   * - 1.1
     - 3887a0c
     - b8c5493 with eco/rtl.patch
     - tile T4, top B9 with the ECO of revision 1.1
     - runs/release-1.1.rst: SIGNOFF PASS at the tile, the 1.0 top and the ECO'd top, release
       runs with signoff/pending empty; runs/eco1.rst
