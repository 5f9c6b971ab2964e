Kit views that sign-off reads
=============================

The first early sign-off run of the top could not read the placed DEF::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow had read the technology LEF of the kit's reference folder, whose via rule for
TopVia1 is called ``viaTop1Array``. Sign-off reads the technology LEF, cell LEF and Liberty of
the place-and-route platform, where that rule is ``viagen56`` and TopMetal1 has a pitch of
2.28 um instead of 3.28 um. The grid's TopVia1 arrays therefore named a rule that sign-off
does not know.

Fix
---

Synthesis and every layout step now read the platform's technology LEF, cell LEF and Liberty,
and each SRAM view from the platform where it has one (the 256x48 macro) and from the kit
otherwise (the 256x32 macro). The TopMetal1 tracks follow the 2.28 um pitch.

=====================================  ==================  ==========================
Early sign-off run                     Before              After
=====================================  ==================  ==========================
Top: lock, sdc, constrained, excepts.  error (ODB-0421)    pass
Tile: lock, sdc, constrained, excepts. pass                pass
=====================================  ==================  ==========================

The early runs used a scratch configuration with the tile's port budgets as
``[[timing.port]]`` entries. The project's own sign-off configurations must carry the same
entries, or the ``sdc`` check fails on the tile ports (no entry gives their budgets).
