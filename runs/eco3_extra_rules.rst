The kit's extra DRC rules on ECO 3
==================================

The release bars leave the kit's extra DRC rules out for a design of over
10,000 cells, and every sign-off run of this block sets ``extra_rules =
false``, so those rules had never run on its layout. ``make eco3-extra-rules``
ran them once on the final GDS of the newest revision, the step path checks
(ECO 3), in a run of its own: ``signoff run
signoff/atrium_pm_eco3_extra_rules.toml --only drc -j 2 --out
build/eco3/signoff_extra_rules``. Its configuration includes the locked limits
and the shared settings but not the decks file, and sets ``extra_rules =
true``. The stage first copies the final DEF and GDS into
``build/eco3/extra_rules/``, so that no other stage rewrites the files during
the run.

The GDS was ``1eb8235c71035c89...``, the same file that the release run of 1.1
rebuilt and signed off. The run took 13,517 s (3 h 45 min). The extra deck
runs flat on one core and took 13,037 s of it, beside the release run's
sign-off.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13517 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

============== ============ =======
Deck           Categories   Markers
============== ============ =======
front end      41           0
back end       540          0
wells          9            0
extra rules    272          0
============== ============ =======

No marker, so nothing was fixed and no marker of the kit's SRAM view is
listed. The SRAMs are the kit's black boxes, checked at their pins and for
spacing and shorts to their metal, as in every run. Density was not checked,
since the block ships without metal fill (``doc/integration.rst``). The
extra rules were run on ECO 3 alone; the base and the first two changes differ
from it only in the patches' cells and wires.
