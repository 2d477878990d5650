The kit's extra DRC rules on the derivative
===========================================

The release bars leave the kit's extra DRC rules out for a design of over
10,000 cells, so the derivative's sign-off and release runs never ran them.
``make compact-extra-rules`` ran them once on its final GDS, in a run of its
own as ECO 3's were (``runs/eco3_extra_rules.rst``): ``signoff run
signoff/atrium_pm_compact_extra_rules.toml --only drc -j 2 --out
build/compact/signoff_extra_rules``. The configuration includes the
derivative's locked limits and the shared settings but not the decks file,
and sets ``extra_rules = true``. The stage copies the final DEF and GDS into
``build/compact/extra_rules/`` first.

The DEF was ``10f419d69988...``, the one that the release run of 1.2 signed
off. The GDS (``766eb53b1624...``) came from the working checkout's build and
differs from the release run's only in the timestamps of its library and cell
headers. With those records left out of the hash, both files give the same
digest. The run took 9,864 s (2 h 44 min), 9,455 s of it in the extra deck on
one core, which reached 5.9 GB. It ran beside the release run's ``make
release``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9864 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

============== ============ =======
Deck           Categories   Markers
============== ============ =======
front end      41           0
back end       540          0
wells          9            0
extra rules    272          0
============== ============ =======

No marker, so nothing was fixed. As on ECO 3, the SRAMs are the kit's black
boxes, checked at their pins and for spacing and shorts to their metal, and
density was not checked, since the block ships without metal fill
(``doc/integration.rst``).
