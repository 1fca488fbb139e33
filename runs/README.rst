Runs
====

Each run that decided something has a record beside this table. Slack is at SS
for setup and FF for hold, in ps. A dash means that the figure was not
produced by that run.

======================== ============= ======== ========= ======== ========= ===== ============ ==================================
run                      stage reached WNS      TNS       hold WNS overflow  DRC   area um2     record
======================== ============= ======== ========= ======== ========= ===== ============ ==================================
tile synthesis 22:01     synthesis     -95.0    --        --       --        --    2,285.2      ``trial_synthesis.rst``
top synthesis 22:10      synthesis     -72.4    --        --       --        --    14,670.3     ``trial_synthesis.rst``
tile, 2 lanes, 22:47     synthesis     -87.3    --        --       --        --    1,523.4      ``trial_synthesis.rst``
tile placement 22:47     detail place  +16.5    0         -7.4     0.099 gp  --    2,639 cells  ``tile_placement.rst``
top placement, stand-in  global place  -210.9   -1,464    --       --        --    --           ``top_placement.rst``
top placement 22:47      detail place  -10.7    -39.9     -9.5     0 (trial) --    4,640 cells  ``top_placement.rst``
tile route 23:25         GDS           +31.6    0         +7.4     0         0     2,801 cells  ``tile_signoff.rst``
tile sign-off 02:42      sign-off      +40.3    --        +6.9     --        0     2,771 cells  ``tile_signoff.rst``
top route 02:00          GDS           -46.8    -690      +5.5     0         0     59,769 die   ``top_signoff.rst``
top sign-off 02:04       sign-off      -45.2    -553      met      --        --    59,769 die   ``rtl_changes.rst``
tile route 03:49         GDS           +109.6   0         --       0         0     2,856 cells  ``tile_signoff.rst``
tile sign-off 04:00      sign-off      +115.0   --        +8.9     --        0     2,826 cells  ``tile_signoff.rst``
top route 03:55          GDS           +25.2    0         +6.9     0         0     59,599 die   ``top_signoff.rst``
top route 05:55          GDS           +20.9    0         +8.1     0         0     59,732 die   ``top_signoff.rst``
top sign-off 06:00       sign-off      +31.8    --        +8.2     --        0     59,732 die   ``top_signoff.rst``
tile route 10:05         GDS           +31.1    0         --       12        0     2,870 cells  ``tile_signoff.rst``
tile route 10:20         GDS           +31.1    0         --       12        0     2,870 cells  ``tile_signoff.rst``
tile slack 10:33         sign-off      +36.2    --        +9.8     --        --    2,870 cells  ``tile_signoff.rst``
tile cloning 10:38       detail place  +14.1    --        --       --        --    --           ``cloning.rst``
top cloning 10:54        detail place  -1,541.2 --        --       --        --    --           ``cloning.rst``
tile sign-off 11:41      sign-off      +28.7    --        +9.5     --        0     5,205 die    README status
make signoff 11:41      top layout    --       --        --       --        --    --           README status
======================== ============= ======== ========= ======== ========= ===== ============ ==================================

The records of the tile's and the top's runs before 03:00 were replaced by
those of the later runs of the same stage; their texts remain in the history
of ``tile_signoff.rst`` and ``top_signoff.rst``, and ``rtl_changes.rst``
quotes the top's first sign-off. Hold before the clock tree is on ideal
clocks. The tile's placement overflow
is global placement's density overflow, the top's that of a trial global
route. Area is cell area where it says cells, and the die's area, tiles and
SRAMs included, where it says die. The sign-off figures of each level are also
in ``signoff.csv``, which ``signoff run --record`` writes.

Continuous integration
----------------------

``.ci/run`` (``make test``) took 1,305 s (21.8 minutes) on a clean clone of
commit ``dce8f0f`` with an empty home folder and an empty ``build/``, at four
threads, and passed. The proof of the tile's register copies and its fault
run added about two minutes to the 1,172 s of commit ``d03c8e0``.

Clean sign-off attempt
----------------------

``make signoff SIGNOFF_RECORD=--record`` started from an empty ``build/`` on
commit ``8ed682f`` at 11:41. The tile's layout, views and whole sign-off run
passed (SIGNOFF PASS: setup +28.7 ps, hold +9.5 ps, power 7.18 mW on the
stream, 16,262 synthesized cells, die 5,205.1 um2, 27 checks passed). The
top's layout stopped at once: its flow asked for the synthesized netlist by
its absolute path, for which make had no rule in an empty build. That rule
and the scan-chain trace, which branched at the tile's new register copies,
were fixed in ``dce8f0f``; the run's folder, and with it the tile's record
row, was not kept. A whole clean run has not been repeated since.
