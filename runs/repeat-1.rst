repeat-1
========

Where a rebuild leaves the path of the run before it. ``clean-5`` (a fresh
clone of b6d6798, started as one ``make signoff``) and ``clean-4`` (8285ac3)
run the same flow files up to the fourth repair round. Their stage databases
were compared by checksum, and the stages were then run again by hand from the
same inputs, two runs side by side at 3 threads each, in a copy of the sources.

.. list-table::
   :header-rows: 1

   * - stage
     - compared
     - result
   * - synthesis, floorplan, global placement
     - ``clean-5`` against ``clean-4`` (12 threads)
     - same netlist and databases (same checksums)
   * - detailed placement (flow/place.tcl as in b6d6798)
     - ``clean-5`` against ``clean-4`` (12 threads)
     - different databases: "Mirrored 23769 instances" against 23768; every
       line before it the same
   * - the same stage, twice from ``clean-5``'s global placement
     - two runs at 3 threads
     - different again: 23769 against 23768, HPWL after 462,915.8 against
       462,915.7 um
   * - ``optimize_mirroring`` alone, on the stage's legalized database read
       afresh
     - four runs, two at 1 thread and two at 3
     - the same database from all four (23768 mirrored)
   * - the placement stage with mirroring in a process of its own
       (flow/place.tcl and flow/place_mirror.tcl)
     - two runs at 3 threads from ``clean-5``'s global placement
     - the same legalized database and the same final database (23769
       mirrored in both)
   * - tree stage (flow/cts.tcl) on that placement
     - two runs at 3 threads
     - the same database
   * - global routing stage (flow/global_route.tcl) on that tree
     - two runs at 3 threads
     - the same database

The legalized database of the repair is the same in every run; the mirroring
that follows it in the same process is not. Read afresh, the same database
mirrors the same way. ``clean-4``'s record put the first difference from
``clean-3`` at the tree stage, from the stage reports, which do not print the
mirroring count; no checksum of the placement databases was compared then, and
``clean-3``'s folder no longer exists, so that case cannot be read again.

The placement stage now writes its legalized database and runs the mirroring,
the stage's checks and its database in a second OpenROAD process
(flow/place_mirror.tcl). Detailed routing and the repair rounds were not run
twice: two detailed routers do not fit this machine's memory together, and a
clean run held one throughout. Whether those stages repeat is not known.
