# REVISION 2 VIEW COMMANDS
# The release's view recipes run for revision 2 with this command, in the revision's
# work home and flow variant. It is kept out of goby_olu_views.inc.mk, whose content
# the release's view stage is stamped with.
R2_VIEW_ORFS = $(R2_ORFS) NUM_CORES=$(TOP_VIEW_THREADS)
