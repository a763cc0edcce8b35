Link test ECO of release 1.2
============================

Release 1.2 added the link test to the routed top of release 1.1 as a functional ECO. These
are its sources: the patches on the release 1.1 RTL and testbench, the scripted stage that
added the change to the routed database, the picture and overflow scripts, its design file,
its sign-off configuration and its make rules (``eco.mk``, a part of that release's
Makefile).

Release 1.3 put the link test into the RTL and the testbench and built new layouts from
them, so these files are not part of the build or CI here. They run at commit f211b4f, where
``make flow`` and ``make eco`` rebuild the layouts of release 1.2 and ``make signoff`` signs
them off.
