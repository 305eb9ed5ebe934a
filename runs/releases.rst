Releases
========

A release is named by its commit on main. No tag is pushed with the repository, so a clone
of main holds none, and these records name none.

A release run is made in a fresh clone of the release commit alone, with an empty build
folder and the thread count pinned, and the clone is not moved to another commit while the
run goes on. The rows of runs/signoff.csv that its record checks compare against are
committed before it, from a run with ``--record`` on the same layouts, since a release run
can't record. The run's own record lands in a later commit, which changes records and
documents only. Each release is rebuilt from its commit with its command:

=======  ==================================================================================
release  command in a fresh clone of its commit, with an empty build folder
=======  ==================================================================================
1.0      ``make THREADS=8 signoff``, then ``signoff run signoff/atb_tile.toml --release -j 8``
         and ``signoff run signoff/sanya_atb.toml --release -j 8``, then ``make THREADS=8
         views``
1.1      ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
=======  ==================================================================================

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
