    .  2  5  7  5  .  .  1  7  4  2  .  2  6  5  8  3  .
    2  3 13  7 10  .  .  2  6  8  3  .  .  9  7  8  2  .
    1  1  8 11  9  .  .  4  9  6  3  .  1  8 17  7  3  .
    .  3  9 13  8  1  .  5 10  7  2  .  . 12  8  4  4  1
    .  3  7  6  5  .  .  4  8  6  5  .  1  6  5  9  3  .
    1  6  3  9  9  1  .  3  6 10  6  .  .  4  6  3  3  .
    1  .  4  9  9  3  .  6  6  6  5  1  1 11  9  6  2  .
    .  .  6  9  8  1  .  3  2  9  2  1  1  7  4  3  1  .
    .  3 10  9  5  2  .  3 13 10  7  .  1  8  9 12  4  .
    .  8  7  4  9  7  4  7  7  6  6  4  5  9  7  6  5  1
    .  1 13  7  9  7  8 12  9  9 10  8  3 11  5  5  1  .
    .  2  7  4  6  5  6 10  8  8  6  8  9  8  8  8  4  1
    .  4  5  6  6  6  7  7 10  8  5  6  5 10  7  5  .  .
    .  3  3  9  3 12  8  6  8  7  3  4  6  9 10  5  2  1
    .  2  5  4  4  8  4 10  8  6  3  4  6  8  9  6  3  .

  222 of 270 windows drawn at least once

Of the 48 windows never drawn (columns and rows counted from 0 at the
southwest corner), 23 lie over the two table ways (columns 5, 6, 11 and 12,
rows 6 to 14), 22 in the west and east columns (0 and 17), where the FIFO
macros stand along the die edges, and 3 beside those (column 1, rows 7 and
8; column 16, row 2). The macros are black boxes in the GDS, so a window
over them holds only their outline and the wires above them. These 48
windows have had no rule deck run on them.
