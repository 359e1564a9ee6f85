# ----------------------------------------------------------------------------
# place.tcl -- revision 1.3 placement and sizing settings over the release's
# ----------------------------------------------------------------------------

# The tree builder sized the leaf gates into SLVT, whose gate leaks 100 nW
# against 10 nW in LVT, and their 868 gates put the leakage of run rel13
# above that of revision 1.2 (1.362 against 1.328 mW at TT). Sizing keeps the
# gates out of SLVT.
lappend sized_dont_use    ICG*_ASAP7_75t_SL
