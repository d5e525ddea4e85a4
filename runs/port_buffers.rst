============
Port buffers
============

The plan had no gain from the port buffers (design review, finding R3).
Sign-off's electrical check wants a buffer or pad at every switching port of
each level, a top port wired straight to a partition pin fails it, and many of
the port buffers are hold cells already. No run was made with fewer port
buffers, so they stay: 1,374 in each partition and 3,474 at the top, against
1,374 and 3,455 in release 1.0. Of them, 352 in each partition and 1,984 at
the top are hold cells now (474 and 749 in release 1.0), since the hold repairs
size a port buffer into a hold cell where that pads its path.
