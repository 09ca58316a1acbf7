..
   ============================================================================
   README.rst : metal-only register port fix, not built
   ============================================================================

Metal-Only Register Port Fix
============================

These two patches made the register port fix of release 3.0 in metal alone
on release 2.1's routed base, together with the ECO stage's spare flop
mapping. The port's reset branch to the only reset spare within reach
missed the slew limit at sign-off, so the fix went into every layer, and
nothing here is built or checked now. The rules that apply them run at
commit 14c8b4b (``make fix``, ``make fix-signoff``).
