Release 2.0
===========

Release 2.0 is the 133 MHz speed grade (runs/grade-133.rst), configuration ``octa_chip_133``, built
beside releases 1.0 and 1.1. Each release's sign-off is one make target, run once from a clean clone
of the release 2.0 commit placed beside the project's own checkout, so that sign-off compared the
locked limits, with ``build`` a link to an empty folder, one target at a time.

Results of the clean-checkout runs are added below as they end.
