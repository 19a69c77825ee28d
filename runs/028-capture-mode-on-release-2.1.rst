028: the capture mode on release 2.1's layout
=============================================

We added the capture mode of full scan (``test_mode`` 1, ``scan_en`` 0, both clocks at
40 ns) to the constraints and to both sign-off configurations, with the locked limits
that now carry its entries, and timed release 2.1's layout in it before any layout
work. ``make gds`` at commit 79fbc62 rebuilt release 2.1 byte for byte (GDS
``7b1f765d...``, the release notes' checksum), and ``signoff run signoff/demod150.toml
--only timing,logic --out build/signoff/cap150`` (and ``demod.toml`` into ``cap133``)
read it with the constraints of commit 8263ded::

   PASS  slack        60 of 60 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  crossings    10 of 10 items passed
   SIGNOFF PARTIAL demod150 (not signed off): 13 passed

The worst figures of each mode at 150 MHz:

============ ======================== ======================== ============================
check        func                     shift                    capture
============ ======================== ======================== ============================
setup, slow  +0.273 (CORDIC stage)    +25.94 (APB into rdata)  +25.94 (APB into rdata)
hold, fast   +0.071 (tracker scan)    +0.071                   +0.071
removal      +0.291 (fast, internal)  not timed                +0.061 (fast, ``rst_n`` at
                                                               ``u_rst_core.held``)
recovery     +0.798 (slow, ``rst_n``)  +28.81 (slow)            +29.27 (slow)
============ ======================== ======================== ============================

Capture's tightest check is the removal of ``rst_n`` at the reset synchronizer's own
flop, which ``rst_n`` clears directly in every mode. The reset bypasses reach the
other registers with 0.2 ns or more of removal margin at the fast corner. Every setup
path has more than 25 ns to spare, since the functional logic meets 6.667 ns.
``test_mode`` is held at 1, so the flow's worst path of run 026 (-0.003 ns from
``test_mode`` through a reset bypass into the APB read data) is not a path in capture
or in any other mode. No test control needed an RTL change, and none was made.

The crossings check searched capture with the reset pins listed for test modes
(scheme ``other``, as in shift). The 133 MHz configuration gave the same capture
figures.
