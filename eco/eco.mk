# Stages that a metal-only change on a routed release reuses, with their
# bad inputs. Included by the Makefile.
