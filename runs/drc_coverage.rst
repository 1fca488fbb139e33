DRC coverage
============

The sign-off command's ``drc`` check runs the platform's KLayout deck on a
draw of windows of at most 10 um a side: 36 of the tile's 60, and 192 (a
fifth) of the top's 960. The draw favours windows that hold more wires.
Further draws were run on each release's layouts with ``signoff run
signoff/NAME.toml --only drc --seed N``, each with its own ``--out``, at 2
to 4 threads.

The window lists and maps below are the output of
``scripts/records/drc_windows.py`` (generated; rerun it on the same run
folders to renew them), which places each clip on the grid by the median
centre of its metal and via layers. Column 0 is the west edge and row 0 the
south edge.

Release 1.4
-----------

Release 1.4's ECO changed both tops in a few windows only
(``scripts/records/eco_windows.py`` on each ECO's start and final DEF). Both
ECO tops were drawn in the development sign-off runs of 11:38 on 26 December
(default draw), on layouts whose DEFs equal those of the release run
(``release_1.4.rst``). The grade's top was drawn again with seeds 2 to 5 on
the development build from 12:18 (2 threads each, 38 to 40 minutes a draw),
and both tops with seeds 6 to 9 on the release build from 14:17 (2 threads
each, eight draws at once, 44 to 50 minutes) and seeds 10 and 11 from 15:18
(3 threads each, 37 to 40 minutes).

The base grade's ECO touched 5 windows (5,8, 5,9, 6,8, 6,9 and 7,9, where its
eight cells stand beside the register side), all five in the default draw.

========================================== ======== =========== ========= ================
base ECO top draw, release 1.4             windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 11:38 on 26 December (default) 192      192         211,403   PASS, 0 judged
seed 6                                     192      81          214,552   PASS, 0 judged
seed 7                                     192      58          210,201   PASS, 0 judged
seed 8                                     192      49          211,955   PASS, 0 judged
seed 9                                     192      36          212,213   PASS, 0 judged
seed 10                                    192      42          212,674   PASS, 0 judged
seed 11                                    192      28          209,486   PASS, 0 judged
========================================== ======== =========== ========= ================

The seven draws checked 486 of the base ECO top's 960 windows, all five
touched ones among them, and found no marker in a judged rule. Outside the
touched windows the top has the cells, fill and wires of release 1.2's ECO
top, whose five draws below checked 86 further windows, which makes 572
windows of this layout's content, above release 1.0's 543.

::

  build/signoff/sfu_top_eco: 192 clips, 192 windows, 192 new, 192 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_eco_s6: 192 clips, 192 windows, 81 new, 273 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_eco_s7: 192 clips, 192 windows, 58 new, 331 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_eco_s8: 192 clips, 192 windows, 49 new, 380 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_eco_s9: 192 clips, 192 windows, 36 new, 416 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_eco_s10: 192 clips, 192 windows, 42 new, 458 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_eco_s11: 192 clips, 192 windows, 28 new, 486 of 960 so far
  covered 486 of 960 windows of 10.00 x 9.60 um
  unchecked: 0,2 0,5 0,6 0,7 0,10 0,13 0,15 0,16 0,17 0,18 0,19 1,2 1,5 1,10 1,15 1,16 1,18 2,2 2,3 2,5 2,6 2,7 2,8 2,9 2,10 2,11 2,12 2,14 2,15 2,17 2,18 2,19 3,11 3,12 3,13 3,15 3,17 3,18 3,19 4,5 4,6 4,10 4,11 4,12 4,13 4,14 4,15 4,16 4,17 4,18 5,1 5,6 5,10 5,11 5,12 5,13 5,14 5,15 5,16 5,17 5,18 5,19 6,4 6,5 6,10 6,11 6,12 6,14 6,15 6,16 6,18 7,6 7,10 7,11 7,12 7,16 7,17 8,1 8,3 8,4 8,5 8,6 8,7 8,8 8,11 8,12 8,13 8,14 8,16 8,18 8,19 9,6 9,7 9,11 9,14 9,16 9,18 9,19 10,5 10,6 10,8 10,10 10,12 10,14 10,15 10,16 10,18 11,7 11,8 11,11 11,15 11,16 11,17 11,18 12,3 12,4 12,5 12,7 12,8 12,10 12,11 12,12 12,17 12,18 12,19 13,10 13,11 13,12 13,14 13,15 13,16 13,17 13,19 14,1 14,4 14,8 14,10 14,11 14,12 14,17 14,19 15,7 15,8 15,10 15,12 15,15 16,5 16,6 16,7 16,8 16,11 16,12 16,13 16,14 16,15 16,16 16,18 16,19 17,6 17,7 17,10 17,13 17,14 17,16 17,17 17,18 17,19 18,4 18,5 18,6 18,7 18,8 18,10 18,12 18,14 18,15 18,16 18,17 18,19 19,10 19,11 19,15 19,16 19,19 20,1 20,3 20,5 20,6 20,8 20,10 20,13 20,16 20,17 20,18 20,19 21,10 21,11 21,13 21,14 21,16 21,17 21,18 21,19 22,5 22,7 22,11 22,12 22,13 22,14 22,15 22,16 22,18 23,1 23,5 23,7 23,8 23,9 23,10 23,11 23,12 23,13 23,14 23,15 23,17 23,18 23,19 24,3 24,4 24,6 24,7 24,10 24,11 24,13 24,14 24,17 24,18 24,19 25,10 25,11 25,12 25,15 25,16 25,17 26,3 26,5 26,6 26,7 26,8 26,12 26,13 26,14 26,16 27,9 27,10 27,11 27,12 27,14 27,15 27,16 27,18 27,19 28,4 28,5 28,6 28,8 28,11 28,13 28,14 28,15 28,16 28,17 28,18 28,19 29,1 29,4 29,5 29,7 29,8 29,10 29,11 29,12 29,13 29,14 29,15 29,16 29,17 29,18 30,3 30,4 30,5 30,6 30,7 30,8 30,10 30,11 30,12 30,13 30,14 30,15 30,16 30,17 30,18 30,19 31,5 31,6 31,7 31,11 31,12 31,13 31,15 31,16 31,17 31,18 32,1 32,3 32,4 32,5 32,7 32,8 32,10 32,11 32,12 32,13 32,17 33,8 33,10 33,11 33,12 33,13 33,14 33,15 33,16 33,17 33,18 33,19 34,2 34,3 34,7 34,12 34,14 34,15 34,16 34,18 34,19 35,2 35,5 35,6 35,7 35,8 35,9 35,10 35,13 35,14 35,15 35,16 35,18 35,19 36,5 36,6 36,8 36,11 36,12 36,16 36,17 36,19 37,5 37,10 37,12 37,14 37,16 37,17 37,19 38,1 38,2 38,4 38,6 38,7 38,10 38,11 38,12 38,13 38,14 38,16 38,17 38,18 38,19 39,10 39,11 39,13 39,15 39,16 39,17 39,18 39,19 40,2 40,8 40,10 40,11 40,13 40,14 40,15 40,16 40,17 40,18 41,3 41,5 41,6 41,7 41,8 41,11 41,12 41,13 41,15 41,16 41,17 41,18 41,19 42,6 42,8 42,10 42,11 42,13 42,16 42,17 42,18 42,19 43,7 43,11 43,12 43,13 43,15 43,16 43,19 44,1 44,2 44,3 44,4 44,6 44,7 44,8 44,11 44,13 44,14 44,15 44,16 44,17 44,18 44,19 45,13 45,14 45,16 45,17 46,2 46,3 46,6 46,9 46,10 46,17 46,19 47,2 47,4 47,5 47,7 47,8 47,9 47,10 47,11 47,12 47,13 47,14 47,15 47,16 47,18 47,19
  map, north at the top, west at the left (# checked, . unchecked):
   19 .#..#.##..##...#......#..##..#.##.......#....#..
   18 .......#.....###..##.....##.....#...##.....#.##.
   17 .#....#.###....##..#..#...##......##.......#...#
   16 ..##........#.##.......##.......#.............#.
   15 .......###..#.#..#..##..#.#.....#...###...#..##.
   14 ##.#...#...##.##...##....#.....##...#..#.###..#.
   13 .##...##.#######..##.....#.#......#.##........#.
   12 ##.......#.#.....#.###..#...#......#...##.#.###.
   11 ##........#....#.##.#.....#.......##.#.......##.
   10 ...#....##.#....#.....#...#.#..#..#.#....#.###..
    9 ##.####################.###.#######.##########..
    8 ##.#####.#...#...#.#.##.##.#...#..#..###...#.##.
    7 .#.#####..#..##....###...#.##....#..##.##.#..##.
    6 .#.#..#....#####...#.###.#.#.#..###..#.##..#.#.#
    5 ...#.#.#.#.#.###.#.#.#..##.#.....##...###.#####.
    4 ######.#.###.#.###.#####.###...#.#####.#####.##.
    3 ##.#####.###.#######.###.#.###.#.#.######.##.#.#
    2 ...###############################..##.#.###.#..
    1 #####.##.#####.#####.##.#####.##.#####.#####.###
    0 ################################################

The grade's ECO touched 11 windows (6,3 to 6,7 and 7,2 to 7,7), with its cells
in 6,6 and 7,5 and its rerouted nets in the others.

========================================== ======== =========== ========= ================
1,200 MHz ECO top draw, release 1.4        windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 11:38 on 26 December (default) 192      192         210,965   PASS, 0 judged
seed 2                                     192      87          213,937   PASS, 0 judged
seed 3                                     192      60          212,815   PASS, 0 judged
seed 4                                     192      44          215,054   PASS, 0 judged
seed 5                                     192      36          212,168   PASS, 0 judged
seed 6                                     192      32          215,511   PASS, 0 judged
seed 7                                     192      33          211,312   PASS, 0 judged
seed 8                                     192      23          212,593   PASS, 0 judged
seed 9                                     192      24          212,972   PASS, 0 judged
seed 10                                    192      32          214,435   PASS, 0 judged
seed 11                                    192      20          210,372   PASS, 0 judged
========================================== ======== =========== ========= ================

The eleven draws checked 583 of the grade's ECO top's 960 windows, above
release 1.0's 543, 10 of the 11 touched ones among them, and found no marker
in a judged rule. Release 1.3's draws add no window outside the touched
ones. The touched window 7,6 (one rerouted net and fill) was drawn neither on
this layout nor on release 1.3's, the row ``drc_windows_top_1200`` in
``signoff/pending``.

::

  build/signoff/sfu_top_1200: 192 clips, 192 windows, 192 new, 192 of 960 so far
  build/drc_seeds/sfu_top_1200_eco_s2: 192 clips, 192 windows, 87 new, 279 of 960 so far
  build/drc_seeds/sfu_top_1200_eco_s3: 192 clips, 192 windows, 60 new, 339 of 960 so far
  build/drc_seeds/sfu_top_1200_eco_s4: 192 clips, 192 windows, 44 new, 383 of 960 so far
  build/drc_seeds/sfu_top_1200_eco_s5: 192 clips, 192 windows, 36 new, 419 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_1200_s6: 192 clips, 192 windows, 32 new, 451 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_1200_s7: 192 clips, 192 windows, 33 new, 484 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_1200_s8: 192 clips, 192 windows, 23 new, 507 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_1200_s9: 192 clips, 192 windows, 24 new, 531 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_1200_s10: 192 clips, 192 windows, 32 new, 563 of 960 so far
  /work/clean9/build/drc_seeds/sfu_top_1200_s11: 192 clips, 192 windows, 20 new, 583 of 960 so far
  covered 583 of 960 windows of 10.00 x 9.60 um
  unchecked: 0,5 0,10 0,13 0,15 0,16 0,17 0,19 1,15 1,16 1,18 2,2 2,3 2,5 2,7 2,8 2,9 2,10 2,11 2,12 2,14 2,15 2,17 2,18 2,19 3,11 3,12 3,13 3,15 3,17 3,18 4,5 4,11 4,12 4,13 4,14 4,15 4,17 4,18 5,6 5,8 5,11 5,13 5,14 5,15 5,17 5,18 5,19 6,10 6,11 6,12 6,14 6,15 6,16 6,18 7,6 7,11 7,12 7,16 7,17 8,3 8,4 8,5 8,6 8,7 8,8 8,12 8,13 8,16 8,18 8,19 9,5 9,7 9,11 9,14 9,16 9,18 9,19 10,5 10,6 10,10 10,12 10,14 10,15 10,18 11,8 11,11 11,15 11,16 11,17 11,18 12,3 12,4 12,5 12,7 12,8 12,10 12,12 12,17 12,18 13,11 13,12 13,17 13,19 14,1 14,4 14,10 14,11 14,12 14,17 14,19 15,10 15,12 16,4 16,6 16,7 16,8 16,11 16,12 16,13 16,14 16,16 16,18 17,4 17,6 17,7 17,10 17,13 17,14 17,17 17,18 18,4 18,5 18,6 18,8 18,12 18,14 18,15 18,16 18,17 18,19 19,10 19,11 19,15 19,16 19,19 20,3 20,6 20,8 20,10 20,16 20,17 20,18 20,19 21,6 21,10 21,11 21,13 21,14 21,16 21,17 21,18 21,19 22,7 22,11 22,12 22,13 22,15 22,16 22,18 23,1 23,5 23,7 23,8 23,10 23,11 23,12 23,13 23,14 23,18 24,6 24,7 24,11 24,14 24,18 24,19 25,10 25,11 25,12 25,15 25,16 25,17 26,3 26,5 26,6 26,7 26,8 26,12 26,13 26,14 26,16 27,7 27,10 27,11 27,12 27,14 27,15 27,16 27,18 27,19 28,4 28,5 28,11 28,13 28,14 28,17 28,18 29,4 29,5 29,7 29,11 29,12 29,16 29,17 29,18 30,4 30,5 30,6 30,7 30,8 30,10 30,11 30,12 30,13 30,14 30,15 30,16 30,17 30,18 30,19 31,6 31,7 31,12 31,13 31,15 31,16 31,17 31,18 32,3 32,4 32,5 32,7 32,8 32,10 32,12 32,13 33,5 33,6 33,8 33,11 33,13 33,14 33,15 33,16 33,18 33,19 34,7 34,12 34,14 34,15 34,16 34,18 35,5 35,6 35,7 35,8 35,10 35,14 35,16 35,18 35,19 36,5 36,6 36,8 36,11 36,12 36,16 36,17 37,10 37,12 37,14 37,16 37,17 37,19 38,1 38,6 38,10 38,11 38,12 38,14 38,16 38,17 38,18 39,10 39,13 39,15 39,16 39,17 39,18 40,8 40,10 40,11 40,13 40,17 40,18 41,2 41,3 41,5 41,6 41,7 41,8 41,12 41,13 41,15 41,16 41,17 41,18 41,19 42,6 42,11 42,13 42,16 42,17 42,18 42,19 43,11 43,12 43,13 43,15 43,16 43,19 44,1 44,2 44,3 44,4 44,6 44,7 44,8 44,11 44,13 44,14 44,15 44,17 44,18 44,19 45,13 45,16 45,17 46,3 46,8 46,9 46,10 46,17 46,19 47,2 47,4 47,5 47,7 47,8 47,9 47,10 47,11 47,13 47,14 47,15 47,16 47,18 47,19
  map, north at the top, west at the left (# checked, . unchecked):
   19 .#.##.##..###..###....##.##.##.##.#.#.###....#..
   18 #......#.....###..##.....##.....#...##.....#.##.
   17 .#....#.###....##..#..###.##....####.......#...#
   16 ..####....#.####.#.....##...#...#.......#...#.#.
   15 .......###..######..##.##.#.##..#..####.#.#..##.
   14 ##.#...##..#####...##.#..#...#.##...#..#####.##.
   13 .##...##.#######..###...##.#.#....#####.......#.
   12 ##...#...#.#.....#.###..#...#....#.#...##.#.####
   11 ##......#.#.#..#.##.#.....#....##.##.#.#.#...##.
   10 .#.###.###.#.#..#.#...#.#.#.##.#.##.#....#####..
    9 ##.###########################################..
    8 ##.##.##.##..###.#.#.##.##.###.#..#..###..##.#..
    7 ##.#####..##.###..####...#..#....#..#####.##.##.
    6 #####.#..#.#####...#..##.#.###..#.#..#.##..#.###
    5 .#.#.###...#.#####.####.##.#...#..#..####.#####.
    4 ########.###.#.#...#########...#.###########.##.
    3 ##.#####.###.#######.#####.#####.########.##.#.#
    2 ##.######################################.##.##.
    1 ##############.########.##############.#####.###
    0 ################################################

Release 1.3, 1,200 MHz grade
----------------------------

The grade's tile was drawn in the clean ``make signoff`` of 17:00 on 25
December (commit ``b5993d7``, default draw), again in its ``--release`` run
on the same build (the same windows), and with seeds 2 to 5 after it, at 2
threads each (20 to 23 minutes a draw). Together they checked all 60 of the
tile's windows and found no marker in a judged rule. The clean run of 21:22
(commit ``361a93a``, release 1.3's run) gave the grade's tile and top the
same DEF as the run of 17:00 and the same GDS but for its date records
(``runs/release_1.3.rst``), so these draws hold for release 1.3's tile.

========================================== ======== =========== ========= ================
tile draw, 1,200 MHz                       windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 17:00 on 25 December (default) 36       36          12,680    PASS, 0 judged
``--release`` run, same windows            36       0           12,680    PASS, 0 judged
seed 2                                     36       14          12,566    PASS, 0 judged
seed 3                                     36       7           12,853    PASS, 0 judged
seed 4                                     36       1           12,815    PASS, 0 judged
seed 5                                     36       2           12,534    PASS, 0 judged
========================================== ======== =========== ========= ================

::

  build/signoff/sfu_tile_1200: 36 clips, 36 windows, 36 new, 36 of 60 so far
  build/signoff/sfu_tile_1200_release: 36 clips, 36 windows, 0 new, 36 of 60 so far
  build/drc_seeds/sfu_tile_1200_s2: 36 clips, 36 windows, 14 new, 50 of 60 so far
  build/drc_seeds/sfu_tile_1200_s3: 36 clips, 36 windows, 7 new, 57 of 60 so far
  build/drc_seeds/sfu_tile_1200_s4: 36 clips, 36 windows, 1 new, 58 of 60 so far
  build/drc_seeds/sfu_tile_1200_s5: 36 clips, 36 windows, 2 new, 60 of 60 so far
  covered 60 of 60 windows of 9.00 x 9.64 um
  unchecked: none
  map, north at the top, west at the left (# checked, . unchecked):
    9 ######
    8 ######
    7 ######
    6 ######
    5 ######
    4 ######
    3 ######
    2 ######
    1 ######
    0 ######

The grade's top was drawn in release 1.3's clean run of 21:22 (default
draw), again in its ``--release`` run on the same build (the same windows),
and with seeds 2, 3, 4 and 7 on the same build from 00:41 on 26 December,
beside the release runs: seeds 2 to 4 at 2 threads (114 to 116 minutes a
draw), seed 7 at 3 threads (75 minutes).

========================================== ======== =========== ========= ================
top draw, 1,200 MHz                        windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 21:22 on 25 December (default) 192      192         210,960   PASS, 0 judged
``--release`` run, same windows            192      0           210,960   PASS, 0 judged
seed 2                                     192      86          213,878   PASS, 0 judged
seed 3                                     192      60          212,811   PASS, 0 judged
seed 4                                     192      45          215,050   PASS, 0 judged
seed 7                                     192      41          211,308   PASS, 0 judged
========================================== ======== =========== ========= ================

The five draws checked 424 of the grade top's 960 windows and found no marker
in a judged rule, short of release 1.0's 543. Each new seed adds fewer
windows (86, 60, 45, 41), since the draw favours the same dense windows, so
about three more draws would be needed; the shortfall stays a row of the
project's own in ``signoff/pending``. The unchecked windows lie mostly in
the tiles' rows (rows 10 to 19), which hold the eight copies of the grade's
tile, itself checked in all 60 of its windows above.

::

  build/signoff/sfu_top_1200: 192 clips, 192 windows, 192 new, 192 of 960 so far
  build/signoff/sfu_top_1200_release: 192 clips, 192 windows, 0 new, 192 of 960 so far
  build/drc_seeds/sfu_top_1200_s2: 192 clips, 192 windows, 86 new, 278 of 960 so far
  build/drc_seeds/sfu_top_1200_s3: 192 clips, 192 windows, 60 new, 338 of 960 so far
  build/drc_seeds/sfu_top_1200_s4: 192 clips, 192 windows, 45 new, 383 of 960 so far
  build/drc_seeds/sfu_top_1200_s7: 192 clips, 192 windows, 41 new, 424 of 960 so far
  covered 424 of 960 windows of 10.00 x 9.60 um
  unchecked: 0,1 0,2 0,3 0,5 0,6 0,8 0,10 0,11 0,12 0,13 0,14 0,15 0,16 0,17 0,19 1,2 1,4 1,5 1,11 1,13 1,14 1,15 1,16 1,18 1,19 2,1 2,2 2,3 2,5 2,6 2,7 2,8 2,9 2,10 2,11 2,12 2,13 2,14 2,15 2,16 2,17 2,18 2,19 3,7 3,10 3,11 3,12 3,13 3,15 3,16 3,17 3,18 4,5 4,11 4,12 4,13 4,14 4,15 4,17 4,18 4,19 5,6 5,8 5,10 5,11 5,12 5,13 5,14 5,15 5,16 5,17 5,18 5,19 6,7 6,8 6,10 6,11 6,12 6,14 6,15 6,16 6,18 6,19 7,6 7,11 7,12 7,14 7,15 7,16 7,17 8,1 8,3 8,4 8,5 8,6 8,7 8,8 8,12 8,13 8,16 8,18 8,19 9,5 9,7 9,11 9,12 9,14 9,16 9,17 9,18 9,19 10,5 10,6 10,7 10,8 10,9 10,10 10,12 10,14 10,15 10,18 11,3 11,4 11,5 11,6 11,7 11,8 11,10 11,11 11,12 11,15 11,16 11,17 11,18 12,3 12,4 12,5 12,7 12,8 12,10 12,12 12,14 12,15 12,17 12,18 13,6 13,7 13,10 13,11 13,12 13,13 13,16 13,17 13,18 13,19 14,1 14,4 14,5 14,7 14,10 14,11 14,12 14,13 14,14 14,16 14,17 14,19 15,6 15,10 15,11 15,12 15,13 15,15 15,16 15,17 15,18 16,4 16,6 16,7 16,8 16,10 16,11 16,12 16,13 16,14 16,16 16,17 16,18 17,4 17,5 17,6 17,7 17,8 17,10 17,12 17,13 17,14 17,15 17,16 17,17 17,18 18,4 18,5 18,6 18,8 18,12 18,14 18,15 18,16 18,17 18,18 18,19 19,8 19,10 19,11 19,12 19,15 19,16 19,18 19,19 20,3 20,4 20,5 20,6 20,8 20,10 20,12 20,14 20,15 20,16 20,17 20,18 20,19 21,5 21,6 21,10 21,11 21,13 21,14 21,15 21,16 21,17 21,18 21,19 22,4 22,6 22,7 22,11 22,12 22,13 22,15 22,16 22,18 22,19 23,1 23,3 23,5 23,7 23,8 23,10 23,11 23,12 23,13 23,14 23,15 23,18 23,19 24,5 24,6 24,7 24,11 24,14 24,15 24,18 24,19 25,5 25,6 25,8 25,10 25,11 25,12 25,13 25,15 25,16 25,17 25,18 26,2 26,3 26,5 26,6 26,7 26,8 26,10 26,12 26,13 26,14 26,15 26,16 27,5 27,6 27,7 27,10 27,11 27,12 27,13 27,14 27,15 27,16 27,18 27,19 28,4 28,5 28,6 28,7 28,9 28,11 28,13 28,14 28,17 28,18 28,19 29,4 29,5 29,7 29,11 29,12 29,14 29,16 29,17 29,18 30,3 30,4 30,5 30,6 30,7 30,8 30,10 30,11 30,12 30,13 30,14 30,15 30,16 30,17 30,18 30,19 31,5 31,6 31,7 31,10 31,12 31,13 31,15 31,16 31,17 31,18 31,19 32,2 32,3 32,4 32,5 32,7 32,8 32,9 32,10 32,12 32,13 32,15 33,5 33,6 33,7 33,8 33,11 33,13 33,14 33,15 33,16 33,18 33,19 34,5 34,6 34,7 34,10 34,11 34,12 34,13 34,14 34,15 34,16 34,18 34,19 35,4 35,5 35,6 35,7 35,8 35,10 35,12 35,14 35,15 35,16 35,18 35,19 36,5 36,6 36,7 36,8 36,10 36,11 36,12 36,13 36,14 36,15 36,16 36,17 36,18 37,6 37,10 37,12 37,13 37,14 37,16 37,17 37,18 37,19 38,1 38,2 38,3 38,4 38,6 38,10 38,11 38,12 38,14 38,15 38,16 38,17 38,18 39,10 39,12 39,13 39,14 39,15 39,16 39,17 39,18 40,8 40,10 40,11 40,12 40,13 40,15 40,17 40,18 40,19 41,2 41,3 41,4 41,5 41,6 41,7 41,8 41,12 41,13 41,14 41,15 41,16 41,17 41,18 41,19 42,6 42,11 42,12 42,13 42,16 42,17 42,18 42,19 43,7 43,8 43,10 43,11 43,12 43,13 43,14 43,15 43,16 43,17 43,19 44,1 44,2 44,3 44,4 44,5 44,6 44,7 44,8 44,9 44,10 44,11 44,13 44,14 44,15 44,17 44,18 44,19 45,12 45,13 45,15 45,16 45,17 45,18 46,3 46,8 46,9 46,10 46,12 46,14 46,17 46,19 47,2 47,3 47,4 47,5 47,7 47,8 47,9 47,10 47,11 47,13 47,14 47,15 47,16 47,17 47,18 47,19
  map, north at the top, west at the left (# checked, . unchecked):
   19 ...#...#..###..###.......##..#..#...#.##.....#..
   18 #......#......#...........#.....#..........#..#.
   17 .#....#.#.#........#..###.##....####............
   16 ....#.....#.#..........##...#...#.......#...#.#.
   15 ........##...##.#...........##.......#....#...#.
   14 ...#....#..#.#.#...#..#..#.....##.......#.#..#..
   13 ......##.####.....###...#....#.....#..#.......#.
   12 .#...................#..#...#....#..........#..#
   11 ........#.#.#....##.#.....#....##..#.#.#.#...##.
   10 .#..#..###........#...#.#...##...#.......##..#..
    9 ##.#######.#################.###.###########.#..
    8 .#.##..#.#...###.....##.#..###.#..#..###..#..#..
    7 ##..##.#.......#..####...#...........####.#..##.
    6 .#.##.#..#..#.#....#...#.....#..#......##..#.###
    5 ...#.###.....#.##..#..#..............####.##.##.
    4 #.######.##..#.#...#.#.#####...#.##.##.##.##.##.
    3 .#.#####.##..#######.##.##.###.#.#####.##.##.#..
    2 ...#######################.#####.#####.##.##.##.
    1 .#.#####.#####.########.##############.#####.###
    0 ################################################

Release 1.2
-----------

The ECO's top was drawn in the clean ``make signoff`` of 10:49 on 25
December (commit ``04847f0``, default draw), and again in its ``--release``
run on the same build (the same windows), with seeds 2 and 4 after it, and
seeds 3 and 5 on the same build on 25 December from 15:14, at 3 threads each
beside the 1,200 MHz grade's layouts.

========================================== ======== =========== ========= ================
ECO top draw                               windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 10:49 on 25 December (default) 192      192         211,399   PASS, 0 judged
seed 2                                     192      88          212,560   PASS, 0 judged
seed 4                                     192      54          214,135   PASS, 0 judged
seed 3                                     192      45          211,672   PASS, 0 judged
seed 5                                     192      34          211,900   PASS, 0 judged
========================================== ======== =========== ========= ================

The five draws checked 413 of the ECO top's 960 windows and found no marker
in a judged rule. Release 1.0's top was drawn ten times (543 windows). The
draws of seeds 3 and 5 took 87 minutes each at 3 threads, and each new seed
adds fewer windows (45, then 34), since the draw favours the same dense
windows. About four more seeds would be needed for 543, and the 1,200 MHz
grade's release runs came first, so the count stays short of 543.

The windows that the ECO touched (``scripts/records/eco_windows.py``, 37 in
rows 0 to 2, where its cells stand and its rerouted nets run) are all among
them: the default draw holds 33, and seed 2 the other four (7,2, 10,2, 12,2
and 37,0). Outside those windows the ECO's top has the same cells, fill and
wires as release 1.1's, so the draws of release 1.1 below hold for them too,
apart from the shapes that a window next to a touched one takes into its
margin.

::

  build/signoff/sfu_top_eco: 192 clips, 192 windows, 192 new, 192 of 960 so far
  build/drc_seeds/eco_seed2: 192 clips, 192 windows, 88 new, 280 of 960 so far
  build/drc_seeds/eco_seed4: 192 clips, 192 windows, 54 new, 334 of 960 so far
  build/drc_seeds/eco_seed3: 192 clips, 192 windows, 45 new, 379 of 960 so far
  build/drc_seeds/eco_seed5: 192 clips, 192 windows, 34 new, 413 of 960 so far
  covered 413 of 960 windows of 10.00 x 9.60 um
  unchecked: 0,1 0,3 0,5 0,6 0,7 0,8 0,10 0,11 0,12 0,13 0,14 0,15 0,16 0,17 0,19 1,1 1,2 1,4 1,5 1,8 1,11 1,12 1,13 1,14 1,15 1,16 1,18 1,19 2,1 2,2 2,3 2,5 2,7 2,8 2,9 2,10 2,11 2,12 2,13 2,14 2,15 2,17 2,18 2,19 3,10 3,11 3,12 3,13 3,14 3,15 3,16 3,17 3,18 4,7 4,11 4,12 4,13 4,14 4,15 4,17 4,18 4,19 5,1 5,6 5,11 5,13 5,14 5,15 5,17 5,18 5,19 6,0 6,1 6,7 6,10 6,11 6,12 6,14 6,15 6,16 6,18 6,19 7,3 7,6 7,11 7,12 7,14 7,15 7,16 7,17 8,3 8,4 8,5 8,6 8,7 8,8 8,12 8,13 8,16 8,18 8,19 9,7 9,11 9,12 9,13 9,14 9,16 9,17 9,18 9,19 10,5 10,6 10,7 10,8 10,9 10,10 10,12 10,14 10,15 10,18 11,5 11,6 11,7 11,8 11,10 11,11 11,12 11,15 11,16 11,17 11,18 11,19 12,3 12,4 12,5 12,7 12,8 12,10 12,12 12,14 12,15 12,17 12,18 13,6 13,10 13,11 13,12 13,13 13,17 13,18 13,19 14,1 14,4 14,5 14,7 14,10 14,11 14,12 14,13 14,14 14,15 14,16 14,17 14,19 15,6 15,8 15,10 15,11 15,12 15,13 15,14 15,16 15,17 15,18 15,19 16,6 16,7 16,8 16,10 16,11 16,12 16,13 16,14 16,16 16,17 16,18 17,1 17,5 17,6 17,7 17,8 17,10 17,12 17,13 17,14 17,15 17,17 17,18 18,4 18,5 18,6 18,8 18,12 18,13 18,14 18,15 18,16 18,17 18,18 18,19 19,8 19,10 19,11 19,12 19,15 19,16 19,18 19,19 20,3 20,4 20,5 20,6 20,8 20,9 20,10 20,12 20,14 20,15 20,16 20,17 20,18 20,19 21,6 21,10 21,11 21,13 21,14 21,15 21,16 21,17 21,18 21,19 22,6 22,7 22,8 22,10 22,11 22,12 22,13 22,15 22,16 22,17 22,18 22,19 23,1 23,2 23,5 23,6 23,7 23,8 23,10 23,11 23,12 23,13 23,14 23,18 23,19 24,5 24,6 24,7 24,11 24,12 24,13 24,14 24,15 24,18 24,19 25,5 25,6 25,8 25,10 25,11 25,12 25,15 25,16 25,17 25,18 25,19 26,2 26,3 26,4 26,5 26,6 26,7 26,8 26,10 26,11 26,12 26,13 26,14 26,15 26,16 27,4 27,6 27,7 27,10 27,11 27,12 27,13 27,14 27,15 27,16 27,18 27,19 28,4 28,5 28,6 28,7 28,8 28,11 28,12 28,13 28,14 28,17 28,18 29,2 29,4 29,5 29,7 29,8 29,11 29,12 29,16 29,17 29,18 30,4 30,5 30,6 30,7 30,8 30,10 30,11 30,12 30,13 30,14 30,15 30,16 30,17 30,18 30,19 31,7 31,10 31,12 31,13 31,15 31,16 31,17 31,18 31,19 32,1 32,2 32,3 32,4 32,5 32,6 32,7 32,8 32,9 32,10 32,12 32,13 32,15 32,16 32,18 33,2 33,8 33,10 33,11 33,13 33,14 33,15 33,16 33,18 33,19 34,1 34,3 34,7 34,8 34,10 34,12 34,13 34,14 34,15 34,16 34,18 35,4 35,5 35,6 35,7 35,8 35,10 35,12 35,14 35,16 35,18 35,19 36,5 36,6 36,7 36,8 36,10 36,11 36,12 36,13 36,14 36,15 36,16 36,17 36,18 37,6 37,7 37,10 37,11 37,12 37,13 37,14 37,16 37,17 37,18 37,19 38,1 38,2 38,3 38,5 38,6 38,10 38,11 38,12 38,14 38,15 38,16 38,17 38,18 39,10 39,12 39,13 39,14 39,15 39,16 39,17 39,18 40,1 40,2 40,7 40,8 40,10 40,11 40,12 40,13 40,17 40,18 40,19 41,3 41,4 41,5 41,6 41,7 41,8 41,11 41,12 41,13 41,14 41,15 41,16 41,17 41,18 41,19 42,4 42,6 42,11 42,12 42,13 42,14 42,16 42,17 42,18 42,19 43,10 43,11 43,12 43,13 43,14 43,15 43,16 43,17 43,19 44,1 44,2 44,3 44,4 44,5 44,6 44,7 44,8 44,10 44,11 44,12 44,13 44,14 44,15 44,17 44,18 44,19 45,12 45,13 45,15 45,16 45,17 45,18 46,2 46,3 46,5 46,6 46,9 46,10 46,12 46,14 46,16 46,17 46,19 47,2 47,3 47,4 47,5 47,6 47,7 47,8 47,9 47,10 47,11 47,13 47,14 47,15 47,16 47,17 47,18 47,19
  map, north at the top, west at the left (# checked, . unchecked):
   19 ...#...#..#.#...##........#.##..#.#.#.##.....#..
   18 #......#......#...........#................#..#.
   17 .#....#.#.#........#...##.##....####............
   16 ..#.##....#.##...#.....##...#...........#...#...
   15 ........##...#.##......#....##.....#.#..#.#...#.
   14 ........#..#.#.....#..#..#...#.##.......#....#..
   13 ......##..###......##....#...#.....#..#.......#.
   12 .....#...............#...........#.............#
   11 ........#.#.#....##.#..........##.##...#.....##.
   10 .#..##.###........#.....#...##...........##..#..
    9 ##.#######.#########.###########.#############..
    8 ...#####.#...##......#..#..#...#.....###..##.##.
    7 .#.#.#.#.....#.#..####...#.......#....##..##.##.
    6 .####.#..#..#.#....#.........#.#.##....##..#.#..
    5 ...#####.#...#.##..#.##....#...#.##..#.##.##.#..
    4 #.######.###.#.###.#.#####.....#.##.#####..#.##.
    3 .#.####..###.#######.#####.#####.#.###.##.##.#..
    2 #..####################.##.##.##..####.#.###.#..
    1 ...##..#######.##.#####.########.#.###.#.###.###
    0 ######.#########################################

Release 1.1
-----------

The layouts of release 1.1 (the clean ``make signoff`` of 04:15 on 25
December, commit ``d25f4d3``) were drawn again. The tile's draws with seeds 2
to 13 ran on the clean run of 03:04 on 25 December, whose tile has the
identical DEF and a GDS equal but for the dates in its headers, and seeds 14
to 16 on the release build. The top's draws ran on the release build.

========================================== ======== =========== ========= ================
tile draw                                  windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 04:15 on 25 December (default) 36       36          12,553    PASS, 0 judged
seed 2                                     36       15          12,501    PASS, 0 judged
seed 3                                     36       6           13,164    PASS, 0 judged
seed 4                                     36       0           12,797    PASS, 0 judged
seed 5                                     36       0           13,127    PASS, 0 judged
seed 6                                     36       0           13,173    PASS, 0 judged
seed 7                                     36       0           12,472    PASS, 0 judged
seed 8                                     36       2           12,201    PASS, 0 judged
seed 9                                     36       0           13,020    PASS, 0 judged
seed 10                                    36       0           12,421    PASS, 0 judged
seed 11                                    36       0           12,233    PASS, 0 judged
seed 12                                    36       0           12,468    PASS, 0 judged
seed 13                                    36       0           12,994    PASS, 0 judged
seed 14                                    36       0           13,233    PASS, 0 judged
seed 15                                    36       0           12,739    PASS, 0 judged
seed 16                                    36       0           12,930    PASS, 0 judged
========================================== ======== =========== ========= ================

The 16 draws checked 59 of the tile's 60 windows and found no marker in a
judged rule. Window 1,9, on the north edge, was drawn by none of them.

::

  build/signoff/sfu_tile: 36 clips, 36 windows, 36 new, 36 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s2: 36 clips, 36 windows, 15 new, 51 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s3: 36 clips, 36 windows, 6 new, 57 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s4: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s5: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s6: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s7: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s8: 36 clips, 36 windows, 2 new, 59 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s9: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s10: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s11: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s12: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds (run of 03:04)/tile_s13: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds/tile_s14: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds/tile_s15: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds/tile_s16: 36 clips, 36 windows, 0 new, 59 of 60 so far
  covered 59 of 60 windows of 9.00 x 9.64 um
  unchecked: 1,9
  map, north at the top, west at the left (# checked, . unchecked):
    9 #.####
    8 ######
    7 ######
    6 ######
    5 ######
    4 ######
    3 ######
    2 ######
    1 ######
    0 ######

========================================== ======== =========== ========= ================
top draw                                   windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 04:15 on 25 December (default) 192      192         211,372   PASS, 0 judged
seed 2                                     192      88          212,531   PASS, 0 judged
seed 3                                     192      56          211,644   PASS, 0 judged
========================================== ======== =========== ========= ================

The three draws checked 336 of the top's 960 windows (35%) and found no
marker in a judged rule. Release 1.0's top was drawn ten times (543
windows). Here the draws shared the machine with the release runs and took
73 minutes (seed 2) and 85 minutes (seed 3), so seeds 4 to 10 were not run.
The unchecked windows are listed below, most of them over the tiles.

::

  build/signoff/sfu_top: 192 clips, 192 windows, 192 new, 192 of 960 so far
  build/drc_seeds/top_s2: 192 clips, 192 windows, 88 new, 280 of 960 so far
  build/drc_seeds/top_s3: 192 clips, 192 windows, 56 new, 336 of 960 so far
  covered 336 of 960 windows of 10.00 x 9.60 um
  unchecked: 0,1 0,2 0,3 0,5 0,6 0,7 0,8 0,10 0,11 0,12 0,13 0,14 0,15 0,16 0,17 0,18 0,19 1,1 1,2 1,4 1,5 1,8 1,11 1,12 1,13 1,14 1,15 1,16 1,18 1,19 2,1 2,2 2,3 2,5 2,6 2,7 2,8 2,9 2,10 2,11 2,12 2,13 2,14 2,15 2,16 2,17 2,18 2,19 3,8 3,10 3,11 3,12 3,13 3,14 3,15 3,16 3,17 3,18 4,7 4,11 4,12 4,13 4,14 4,15 4,16 4,17 4,18 4,19 5,1 5,5 5,6 5,10 5,11 5,12 5,13 5,14 5,15 5,16 5,17 5,18 5,19 6,0 6,1 6,2 6,3 6,6 6,7 6,10 6,11 6,12 6,14 6,15 6,16 6,17 6,18 6,19 7,3 7,5 7,6 7,10 7,11 7,12 7,14 7,15 7,16 7,17 8,1 8,3 8,4 8,5 8,6 8,7 8,8 8,12 8,13 8,14 8,16 8,18 8,19 9,6 9,7 9,10 9,11 9,12 9,13 9,14 9,16 9,17 9,18 9,19 10,5 10,6 10,7 10,8 10,9 10,10 10,12 10,14 10,15 10,16 10,18 11,5 11,6 11,7 11,8 11,10 11,11 11,12 11,15 11,16 11,17 11,18 11,19 12,3 12,4 12,5 12,7 12,8 12,10 12,11 12,12 12,14 12,15 12,17 12,18 12,19 13,6 13,7 13,10 13,11 13,12 13,13 13,16 13,17 13,18 13,19 14,1 14,4 14,5 14,7 14,9 14,10 14,11 14,12 14,13 14,14 14,15 14,16 14,17 14,19 15,6 15,8 15,10 15,11 15,12 15,13 15,14 15,15 15,16 15,17 15,18 15,19 16,6 16,7 16,8 16,10 16,11 16,12 16,13 16,14 16,16 16,17 16,18 16,19 17,1 17,4 17,5 17,6 17,7 17,8 17,10 17,11 17,12 17,13 17,14 17,15 17,16 17,17 17,18 18,4 18,5 18,6 18,7 18,8 18,11 18,12 18,13 18,14 18,15 18,16 18,17 18,18 18,19 19,5 19,8 19,10 19,11 19,12 19,15 19,16 19,18 19,19 20,3 20,4 20,5 20,6 20,8 20,9 20,10 20,12 20,14 20,15 20,16 20,17 20,18 20,19 21,6 21,10 21,11 21,12 21,13 21,14 21,15 21,16 21,17 21,18 21,19 22,4 22,6 22,7 22,8 22,9 22,10 22,11 22,12 22,13 22,14 22,15 22,16 22,17 22,18 22,19 23,1 23,2 23,3 23,5 23,6 23,7 23,8 23,10 23,11 23,12 23,13 23,14 23,15 23,18 23,19 24,3 24,5 24,6 24,7 24,10 24,11 24,12 24,13 24,14 24,15 24,18 24,19 25,5 25,6 25,8 25,10 25,11 25,12 25,13 25,15 25,16 25,17 25,18 25,19 26,1 26,2 26,3 26,4 26,5 26,6 26,7 26,8 26,10 26,11 26,12 26,13 26,14 26,15 26,16 27,4 27,6 27,7 27,8 27,10 27,11 27,12 27,13 27,14 27,15 27,16 27,18 27,19 28,4 28,5 28,6 28,7 28,8 28,11 28,12 28,13 28,14 28,15 28,16 28,17 28,18 28,19 29,1 29,2 29,3 29,4 29,5 29,6 29,7 29,8 29,11 29,12 29,14 29,16 29,17 29,18 30,3 30,4 30,5 30,6 30,7 30,8 30,10 30,11 30,12 30,13 30,14 30,15 30,16 30,17 30,18 30,19 31,5 31,6 31,7 31,8 31,10 31,12 31,13 31,15 31,16 31,17 31,18 31,19 32,1 32,2 32,3 32,4 32,5 32,6 32,7 32,8 32,9 32,10 32,12 32,13 32,15 32,16 32,18 33,2 33,8 33,10 33,11 33,13 33,14 33,15 33,16 33,18 33,19 34,1 34,2 34,3 34,7 34,8 34,9 34,10 34,11 34,12 34,13 34,14 34,15 34,16 34,18 34,19 35,4 35,5 35,6 35,7 35,8 35,10 35,12 35,14 35,15 35,16 35,18 35,19 36,3 36,5 36,6 36,7 36,8 36,10 36,11 36,12 36,13 36,14 36,15 36,16 36,17 36,18 37,6 37,7 37,9 37,10 37,11 37,12 37,13 37,14 37,16 37,17 37,18 37,19 38,1 38,2 38,3 38,4 38,5 38,6 38,8 38,10 38,11 38,12 38,13 38,14 38,15 38,16 38,17 38,18 39,9 39,10 39,11 39,12 39,13 39,14 39,15 39,16 39,17 39,18 39,19 40,1 40,2 40,3 40,7 40,8 40,10 40,11 40,12 40,13 40,15 40,17 40,18 40,19 41,3 41,4 41,5 41,6 41,7 41,8 41,11 41,12 41,13 41,14 41,15 41,16 41,17 41,18 41,19 42,4 42,6 42,7 42,11 42,12 42,13 42,14 42,16 42,17 42,18 42,19 43,7 43,8 43,10 43,11 43,12 43,13 43,14 43,15 43,16 43,17 43,19 44,1 44,2 44,3 44,4 44,5 44,6 44,7 44,8 44,9 44,10 44,11 44,12 44,13 44,14 44,15 44,17 44,18 44,19 45,12 45,13 45,14 45,15 45,16 45,17 45,18 46,2 46,3 46,5 46,6 46,9 46,10 46,12 46,14 46,16 46,17 46,19 47,2 47,3 47,4 47,5 47,6 47,7 47,8 47,9 47,10 47,11 47,12 47,13 47,14 47,15 47,16 47,17 47,18 47,19
  map, north at the top, west at the left (# checked, . unchecked):
   19 ...#...#..#......#........#..#..#...#.#......#..
   18 .......#......#...........#................#..#.
   17 .#......#.#........#...##.##....####............
   16 ............#..........##...............#...#...
   15 ........##...#..#............#.......#....#...#.
   14 ...........#.#.....#.....#.....##.......#.......
   13 ......##..###......##........#.....#..........#.
   12 .................................#..............
   11 ........#.#.........#..........##..#.........##.
   10 .#..#...#.........#.........##...........##..#..
    9 ##.#######.###.#####.#.#########.#.##.#.####.#..
    8 ....####.#...##......#..#............#.#..#..##.
    7 .#.#.#.#.......#...###...#.......#....##.....##.
    6 .#.##.......#.#....#.............##....##..#.#..
    5 ...##.#..#...#.##....##....#.....##..#.##.##.#..
    4 #.######.###.#.##..#.#.###.....#.##.##.##..#.##.
    3 .#.###...###.#######.##..#.##..#.#.#.#.#..##.#..
    2 ...###.################.##.##.##...###.#.###.#..
    1 ...##..#.#####.##.#####.##.##.##.#.###.#.###.###
    0 ######.#########################################

Release 1.0
-----------

The layouts of release 1.0 are those of the clean ``make signoff`` of 16:12
on 24 December, commit ``9da30b0``. Two earlier draws of the tile (seeds 2
and 3), made on the identical tile of the clean run of 15:31 on 24 December,
were run again on the release tile, so that every draw below reads the same
build.

Tile, release 1.0
~~~~~~~~~~~~~~~~~

========================================== ======== =========== ========= ================
draw                                       windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 16:12 on 24 December (default) 36       36          12,013    PASS, 0 judged
seed 2                                     36       14          12,277    PASS, 0 judged
seed 3                                     36       4           12,585    PASS, 0 judged
seed 4                                     36       3           12,466    PASS, 0 judged
seed 5                                     36       0           12,636    PASS, 0 judged
seed 6                                     36       0           12,603    PASS, 0 judged
seed 7                                     36       0           12,031    PASS, 0 judged
seed 8                                     36       2           11,916    PASS, 0 judged
seed 9                                     36       0           12,710    PASS, 0 judged
seed 10                                    36       0           12,175    PASS, 0 judged
seed 11                                    36       0           11,919    PASS, 0 judged
seed 12                                    36       1           12,257    PASS, 0 judged
seed 13                                    36       0           12,567    PASS, 0 judged
========================================== ======== =========== ========= ================

Markers not judged lie in the 11 rules that the kit's stock blocks break too.
The 13 draws checked all 60 windows and found no marker in a judged rule.
The last window, on the west edge in row 8, was first drawn by seed 12.

::

  build/signoff/sfu_tile: 36 clips, 36 windows, 36 new, 36 of 60 so far
  build/drc_seeds/tile_s2: 36 clips, 36 windows, 14 new, 50 of 60 so far
  build/drc_seeds/tile_s3: 36 clips, 36 windows, 4 new, 54 of 60 so far
  build/drc_seeds/tile_s4: 36 clips, 36 windows, 3 new, 57 of 60 so far
  build/drc_seeds/tile_s5: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds/tile_s6: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds/tile_s7: 36 clips, 36 windows, 0 new, 57 of 60 so far
  build/drc_seeds/tile_s8: 36 clips, 36 windows, 2 new, 59 of 60 so far
  build/drc_seeds/tile_s9: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds/tile_s10: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds/tile_s11: 36 clips, 36 windows, 0 new, 59 of 60 so far
  build/drc_seeds/tile_s12: 36 clips, 36 windows, 1 new, 60 of 60 so far
  build/drc_seeds/tile_s13: 36 clips, 36 windows, 0 new, 60 of 60 so far
  covered 60 of 60 windows of 9.00 x 9.64 um
  unchecked: none
  map, north at the top, west at the left (# checked, . unchecked):
    9 ######
    8 ######
    7 ######
    6 ######
    5 ######
    4 ######
    3 ######
    2 ######
    1 ######
    0 ######

Top, release 1.0
~~~~~~~~~~~~~~~~

========================================== ======== =========== ========= ================
draw                                       windows  new         markers   result
                                                                unjudged
========================================== ======== =========== ========= ================
sign-off of 16:12 on 24 December (default) 192      192         213,331   PASS, 0 judged
seed 2                                     192      86          215,554   PASS, 0 judged
seed 3                                     192      54          215,150   PASS, 0 judged
seed 4                                     192      40          217,095   PASS, 0 judged
seed 5                                     192      37          211,584   PASS, 0 judged
seed 6                                     192      32          215,906   PASS, 0 judged
seed 7                                     192      31          212,139   PASS, 0 judged
seed 8                                     192      24          214,193   PASS, 0 judged
seed 9                                     192      23          214,112   PASS, 0 judged
seed 10                                    192      24          214,370   PASS, 0 judged
========================================== ======== =========== ========= ================

Markers not judged lie in the 17 rules that the kit's stock blocks break too.
The ten draws checked 543 of the 960 windows (57%) and found no marker in a
judged rule. Each further draw added fewer new windows (86, 54, 40, 37, 32,
31, 24, 23, 24), since the draw favours the wire-dense band below the
tiles (rows 0 to 9), with the port registers along the south edge and the
tiles' pins along row 9. 417 windows stay unchecked, most of them over the
tiles (rows 10 to 19), whose own layout is checked at the tile level (all
60 windows, above) but whose top-level context, the M7 to M9 grid over them
and the tiles' edges, is checked only where a draw fell. A draw took 35 to
77 minutes at 4 threads, depending on the machine's load, so a full cover
by draws was not run; the unchecked windows are listed below.

The platform's deck was also run once on the whole tile's GDS, outside the
sign-off command, with the stock flow's DRC command line: after 85 minutes on
one thread it had reached 16.6 GB without a result and was stopped. The
top, 18 times the tile's area, was therefore not tried whole.

::

  build/signoff/sfu_top: 192 clips, 192 windows, 192 new, 192 of 960 so far
  build/drc_seeds/top_s2: 192 clips, 192 windows, 86 new, 278 of 960 so far
  build/drc_seeds/top_s3: 192 clips, 192 windows, 54 new, 332 of 960 so far
  build/drc_seeds/top_s4: 192 clips, 192 windows, 40 new, 372 of 960 so far
  build/drc_seeds/top_s5: 192 clips, 192 windows, 37 new, 409 of 960 so far
  build/drc_seeds/top_s6: 192 clips, 192 windows, 32 new, 441 of 960 so far
  build/drc_seeds/top_s7: 192 clips, 192 windows, 31 new, 472 of 960 so far
  build/drc_seeds/top_s8: 192 clips, 192 windows, 24 new, 496 of 960 so far
  build/drc_seeds/top_s9: 192 clips, 192 windows, 23 new, 519 of 960 so far
  build/drc_seeds/top_s10: 192 clips, 192 windows, 24 new, 543 of 960 so far
  covered 543 of 960 windows of 10.00 x 9.60 um
  unchecked: 0,5 0,6 0,7 0,10 0,11 0,13 0,14 0,15 0,16 0,17 0,19 1,5 1,14 1,15 1,16 1,18 2,2 2,3 2,4 2,5 2,7 2,8 2,9 2,10 2,11 2,12 2,14 2,15 2,17 2,18 2,19 3,11 3,12 3,13 3,15 3,17 3,18 3,19 4,5 4,11 4,12 4,13 4,14 4,15 4,17 4,18 4,19 5,11 5,13 5,14 5,15 5,17 5,18 5,19 6,10 6,11 6,12 6,13 6,14 6,15 6,16 6,18 6,19 7,6 7,11 7,12 7,13 7,15 7,16 7,17 8,3 8,4 8,5 8,6 8,7 8,8 8,11 8,12 8,13 8,15 8,16 8,18 8,19 9,11 9,12 9,14 9,16 9,18 9,19 10,5 10,6 10,10 10,12 10,14 10,15 10,18 11,4 11,8 11,10 11,11 11,15 11,16 11,17 11,18 12,3 12,4 12,5 12,8 12,10 12,12 12,15 12,17 12,18 13,10 13,11 13,12 13,17 13,19 14,1 14,3 14,4 14,5 14,10 14,11 14,12 14,13 14,17 14,19 15,10 15,12 15,14 15,16 15,18 16,6 16,11 16,12 16,13 16,14 16,15 16,16 16,18 17,4 17,6 17,10 17,13 17,14 17,16 17,17 17,18 18,4 18,5 18,6 18,12 18,14 18,15 18,16 18,17 18,18 18,19 19,10 19,11 19,12 19,15 19,16 19,18 19,19 20,3 20,5 20,6 20,8 20,10 20,14 20,16 20,17 20,18 20,19 21,10 21,11 21,13 21,14 21,15 21,16 21,17 21,18 21,19 22,7 22,11 22,12 22,13 22,15 22,16 22,17 22,18 23,8 23,10 23,11 23,12 23,13 23,14 23,16 23,18 23,19 24,3 24,5 24,6 24,7 24,11 24,13 24,14 24,18 24,19 25,6 25,10 25,11 25,12 25,15 25,16 25,17 26,3 26,4 26,5 26,6 26,12 26,13 26,14 26,15 26,16 27,10 27,11 27,12 27,13 27,14 27,15 27,16 27,18 27,19 28,11 28,13 28,14 28,17 28,18 28,19 29,4 29,5 29,7 29,11 29,12 29,14 29,16 29,17 29,18 30,4 30,5 30,6 30,7 30,8 30,10 30,11 30,12 30,13 30,14 30,15 30,16 30,17 30,18 30,19 31,6 31,12 31,13 31,15 31,16 31,17 31,18 32,2 32,3 32,4 32,5 32,7 32,8 32,10 32,11 32,12 32,13 32,16 33,4 33,10 33,11 33,13 33,14 33,15 33,16 33,18 33,19 34,7 34,12 34,14 34,15 34,16 34,18 34,19 35,4 35,5 35,6 35,7 35,8 35,10 35,14 35,16 35,18 35,19 36,5 36,6 36,8 36,10 36,11 36,12 36,13 36,16 36,17 36,18 37,10 37,12 37,14 37,15 37,16 37,17 37,19 38,1 38,2 38,6 38,10 38,11 38,12 38,14 38,16 38,17 38,18 39,6 39,10 39,13 39,14 39,15 39,16 39,17 39,18 40,8 40,10 40,11 40,13 40,14 40,15 40,17 40,18 41,3 41,5 41,6 41,7 41,8 41,11 41,12 41,13 41,15 41,16 41,17 41,18 41,19 42,6 42,11 42,13 42,16 42,17 42,18 42,19 43,11 43,12 43,13 43,15 43,16 43,19 44,1 44,2 44,3 44,4 44,5 44,6 44,7 44,8 44,11 44,13 44,14 44,15 44,17 44,18 44,19 45,8 45,13 45,15 45,16 45,17 46,6 46,10 46,17 46,19 47,2 47,4 47,5 47,7 47,8 47,10 47,11 47,12 47,13 47,14 47,15 47,16 47,18 47,19
  map, north at the top, west at the left (# checked, . unchecked):
   19 .#.....#..###..###....#..##..#.##...#.###....#..
   18 #......#.....##..........##.....#....#.....#.##.
   17 .#....#.###....##..#...##.##....####.......#...#
   16 ..####....#.###.........#...#...........#...#.#.
   15 .........#...###.#..#..##...##..#..##.#...#...#.
   14 ...#...##..####....#..#..#.....##...#....###.##.
   13 .##......#####.#..###....#...#....##.##.......#.
   12 ##...#.....#.....#..##..#...#....#.#...##.#.###.
   11 .#........#.#..#.##.#.....#....#..##.#.#.....##.
   10 .#.###.###......#.#...#.#.#.##.#..#......#####..
    9 ##.#############################################
    8 ##.#####.##..#######.##.######.#.##..###..##..#.
    7 .#.#####.#############.#.####..#.#..#####.##.##.
    6 .######..#.#####...#.###...###..###..#..#..#.#.#
    5 ...#.###.#.#.#.###.#.###.#.##..#.##..####.##.##.
    4 ##.#####.##..#.##..#######.##..#..#.########.##.
    3 ##.#####.###.#.#####.###.#.#####.########.##.###
    2 ##.#############################.#####.#####.##.
    1 ##############.#######################.#####.###
    0 ################################################
