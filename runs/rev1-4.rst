Run rev1-4: release run of release 1.4, and the slack of its new paths
======================================================================

``make rev1-signoff-release`` (``signoff run signoff/scatter_classifier_rev1.toml --release``, eight threads, cores
0 to 7) on the build of run pd-20 (commit b53e535, final DEF ``caecc095611d...``) took 26 minutes 23 seconds and
exited 0, with nothing pending::

    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 603 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       35 of 35 items passed, 931 s
    PASS  record       17 of 17 items passed
    SIGNOFF PASS scatter_classifier-rev1: 32 passed; not applicable: rebuilt, levels

The release run leaves the kit's extra DRC rules out on a block of this size; they passed in the full sign-off of
the same layout in run pd-20.

New paths
---------

``make rev1-paths`` on a copy of run pd-20's build times every new path into ``s_axi_rdata[3]`` and the worst hold
endpoints with the views' parasitics, on release 1.3's final layout (rev0) and on release 1.4's (rev1). Slack in ns,
the worst path of each group:

=============================  =====  ==========  ==========  ==========  ==========
Path                           Mode   Setup slow  Setup fast  Hold slow   Hold fast
=============================  =====  ==========  ==========  ==========  ==========
counter, rev1                  func   +5.398      +7.103      +1.445      +0.461
counter, rev0                  func   +5.857      +7.282      +1.216      +0.381
``read_word``, rev1            func   +11.113     +14.559     +1.419      +0.539
``read_word``, rev0            func   +11.441     +14.691     +1.242      +0.470
``read_address_held``, rev1    func   +14.014     +15.693     +1.355      +0.509
``read_address_held``, rev0    func   +14.253     +15.784     +1.435      +0.544
counter, rev1                  shift  +36.988     +38.693     +1.545      +0.561
``read_word``, rev1            shift  +34.093     +37.539     +1.419      +0.539
``read_address_held``, rev1    shift  +36.994     +38.673     +1.355      +0.509
=============================  =====  ==========  ==========  ==========  ==========

In release 1.3 the counter and read registers already reach ``s_axi_rdata[3]`` through the ``DROPPED_BEATS`` and
other register reads, so rev0 has the same groups of paths. The worst new-path slack of release 1.4 is +5.398 ns
setup and +1.355 ns hold at the slow corner, and +7.103 ns setup and +0.461 ns hold at the fast corner, all in func
mode. The west pin registers read +0.042 ns of hold at the fast corner (``u_input.pin_data[11]``) against release
1.3's +0.041 ns, and the worst hold endpoint in shift mode is ``u_axi_reset.meta_n`` at +0.019 ns against release
1.3's +0.018 ns with these parasitics (sign-off's figure for both releases is +0.024 ns).
