Run rev1-2: sign-off of release 1.4's first layout, fanout failed
=================================================================

``signoff run signoff/scatter_classifier_rev1.toml`` on eight threads, on the first final layout of release 1.4
(``375c607a3499...``), made before the edit held its joins below the library's fanout limit.

It failed the fanout check at two ``read_word`` copies with nine
loads and passed DRC, LVS and antennas. It was stopped in its planted faults, after the edit script was changed under
it. Its log is not kept in the repository.

The edit was then changed to join a spare input only to a buffered copy with fewer than 8 loads (commit e390589),
which gave the final layout ``caecc095611d...`` of run rev1-1.
