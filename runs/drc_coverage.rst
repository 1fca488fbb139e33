DRC coverage
============

The sign-off command's ``drc`` check runs the platform's KLayout deck on a
draw of windows of at most 10 um a side: 36 of the tile's 60, and 192 (a
fifth) of the top's 960. The draw favours windows that hold more wires.
Further draws were run on the release layouts (the clean ``make signoff`` of
16:12, commit ``9da30b0``) with ``signoff run signoff/NAME.toml --only drc
--seed N``, each with its own ``--out``, at 4 threads for the top and 2 for
the tile. Two earlier draws of the tile (seeds 2 and 3), made on the
identical tile of the clean run of 15:31, were run again on the release
tile, so that every draw below reads the same build.

The window lists and maps below are the output of
``scripts/records/drc_windows.py`` (generated; rerun it on the same run
folders to renew them), which places each clip on the grid by the median
centre of its metal and via layers. Column 0 is the west edge and row 0 the
south edge.

Tile
----

============================= ======== =========== ========= ================
draw                          windows  new         markers   result
                                                   unjudged
============================= ======== =========== ========= ================
sign-off of 16:12 (default)   36       36          12,013    PASS, 0 judged
seed 2                        36       14          12,277    PASS, 0 judged
seed 3                        36       4           12,585    PASS, 0 judged
seed 4                        36       3           12,466    PASS, 0 judged
seed 5                        36       0           12,636    PASS, 0 judged
seed 6                        36       0           12,603    PASS, 0 judged
seed 7                        36       0           12,031    PASS, 0 judged
seed 8                        36       2           11,916    PASS, 0 judged
seed 9                        36       0           12,710    PASS, 0 judged
seed 10                       36       0           12,175    PASS, 0 judged
seed 11                       36       0           11,919    PASS, 0 judged
seed 12                       36       1           12,257    PASS, 0 judged
seed 13                       36       0           12,567    PASS, 0 judged
============================= ======== =========== ========= ================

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

Top
---

============================= ======== =========== ========= ================
draw                          windows  new         markers   result
                                                   unjudged
============================= ======== =========== ========= ================
sign-off of 16:12 (default)   192      192         213,331   PASS, 0 judged
seed 2                        192      86          215,554   PASS, 0 judged
seed 3                        192      54          215,150   PASS, 0 judged
seed 4                        192      40          217,095   PASS, 0 judged
seed 5                        192      37          211,584   PASS, 0 judged
seed 6                        192      32          215,906   PASS, 0 judged
seed 7                        192      31          212,139   PASS, 0 judged
seed 8                        192      24          214,193   PASS, 0 judged
seed 9                        192      23          214,112   PASS, 0 judged
seed 10                       192      24          214,370   PASS, 0 judged
============================= ======== =========== ========= ================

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
