# ============================================================================
# handoff.mk : command lines of the hand-off views and checks
# ============================================================================

# The views are written from the routed database by the layout tool, and
# the timing checks of the views run in it as well.
HANDOFF_PNR   = laypnr -no_init -no_splash -exit
HANDOFF_TIMER = laypnr -no_init -no_splash -exit
