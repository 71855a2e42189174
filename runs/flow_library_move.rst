Flow library: the block's settings in its own folder
====================================================

Cause
-----

The flow library is handed over with the block, and the next block will run
it. Before this change the Makefile named this block, its top, parameters,
macros and thread count at its top, ``flow/checks.mk`` named its broken scan
chain, its lane FIFO patch and the flops of its clock bridge, the stage script
of the views and several scripts fell back to the name ``outhaul_sync``, and
the synthesis and proof scripts named its clocks, resets and scan enable. The
technology set-up and synthesis built into ``build/tech`` and ``build/synth``
with one stamp each, so a second block would have rebuilt them, and every
layout stage after them, each time the other block was built. The RTL list was
every file in ``rtl/``.

Change
------

* ``flow/outhaul_sync/block.mk`` holds the block's make settings: top,
  parameters, design description, macros, thread and job counts, scan ports,
  the test inputs of the bad cases, the CI preparation step, the picture's
  path and the list of project checks. The Makefile takes ``DESIGN`` from the
  one folder under ``flow/`` that has a ``block.mk``.
* The block's own checks (``bridge-paths`` and its bad case) and its scripts
  of the floorplan check and the bridge crossings are in the block's folder.
* The technology set-up and synthesis build under ``build/outhaul_sync/``,
  the RTL list is the design description's, and clocks and resets for
  synthesis and the proof come from the design description.
* Each layout stage's stamp holds ``flow/lib``, ``setup.tcl`` and only the
  hooks that the stage sources, so a change of one hook reruns the flow from
  that hook's stage.
* ``make feed-points`` copies the floorplan's feed points into ``signoff/``,
  and ``check-feed-points`` (in CI) fails while the copy is out of date.

Checks of the change
--------------------

The layout was rebuilt from a clean clone of commit 2d48ec4 (the move,
``make THREADS=8 finish``, stages run from scratch) and compared with the
layout of commit 2727ae8 (before the move, built the same way on the
development machine).

.. list-table::
   :header-rows: 1

   * - file
     - 2727ae8
     - 2d48ec4
   * - synthesized netlist
     - reference
     - identical (``cmp``)
   * - routed DEF without its header line, SHA-256
     - ``eee83d86...``
     - ``eee83d86...``

The layout of 2727ae8 repeats the detour count (40) and the stage and layer
correlation figures of the clean sign-off build of commit cfc9301. The two
DEFs were not compared, since that build is gone.

With a second folder ``flow/second/block.mk`` in a scratch copy, make stops::

    Makefile:7: *** name the block with DESIGN=, one of: outhaul_sync second.  Stop.

and runs as before with ``DESIGN=outhaul_sync``.

``check-feed-points`` failed on the committed copy of the feed points::

    check-feed-points: signoff/outhaul_sync.feed_points.toml differs from
    build/outhaul_sync/floorplan/feed_points.toml, run make feed-points

The copy lacked the two VDD feed points at x 17.42 um, y 1257.56 and
1357.56 um, which the floorplan has had since lane 0's state macro moved
60 um off the west edge. The sign-off runs since then judged IR drop with
two VDD feed points fewer than the floorplan gives, which can only have raised
the figure. The copy is regenerated, and the check passes.

Not done
--------

* The block-specific bench files (``tests/scan_shift``, ``tests/xcheck``)
  and ``scripts/gen_tables.py`` stay where they are and are named from
  ``block.mk``.
* ``make picture`` still draws the placed DEF only.
