Service-class ECO of sbs, first run on the routed top
=====================================================

The service-class ECO of the top was run for the first time on a routed
database of the flow: the final database that the top's ECO stage of
commit 3f5ba8f wrote (see the routing record of the top), with the
patched bank's views of the signed-off bank ECO. ``make eco-gds-top``
(placement on 3 threads, on CPUs 12 to 14) stopped in its first step,
``1_patch.odb``, in each of three runs; the detailed route, final views and sign-off of the
top's ECO were not run.

Patch
-----

``eco/cone_patch.py`` found the merge's compare in the routed top and
wrote a patch of 124 cells (128 with the 4 spares it takes), 136 nets and
583 pin connections, none removed; the preview on the synthesized netlist
had counted 128 cells, against the goal of at most 135 in
``signoff/sbs_eco.toml``. 8 flops (``u_merge.merge_priority``) are added and
8 sinks (``u_merge.winner_slot``) change.

Placement
---------

The patch puts each new cell at the centre of its pins. A merge compare
has pins on two partitions, so the centre can fall inside one: in the
first run ``eco_cell_43`` lay at (280.8, 86.9) um in ``u_bank_6`` and
``eco_cell_49`` at (324.9, 90.4) um in ``u_bank_7``, and the legalizer
stopped on them (DPL-0036, diamond and rip-up moves failed). In the second
run ``eco/eco_place_top.tcl`` set each such cell just outside the
partition's nearest edge before legalizing (74 cells) but took no fill out
there, and the same two cells failed again. In the third, the fill within
3 um of each moved cell was taken out as well (1,191 cells, beside the
4,050 around the patch's own places), and the legalizer placed every cell.

Timing on the global routes, then the stop
------------------------------------------

On the global routes after the patch the top timed at setup -1,643.0 ps
at SS (TNS -12,950) and hold -356.5 ps at SS and -369.8 ps at FF (TNS
-12,790.8 at FF), against +8.8, +17.3 and +3.2 ps on the frozen database
in the same session. The report of worst endpoints by group
(``reports/eco_patched_setup.txt``) lists the APB and port groups only,
so the failing paths were not read. The design repair then stopped with
RSZ-0074 on net ``_19768_`` (its global route reached 1 of its 3 pins).

Open: the failing paths after the patch (a wrong connection of the patch,
the new flops' clock or scan pins, or wires to the moved cells), the
incremental global route that left ``_19768_`` partly routed, and then the
detailed route, final views, ``make eco-compare-top`` and the sign-off of
``signoff/sbs_eco.toml``.
