Memory mapping for the 256x64 rebank
====================================

The current release withdraws the 256x128 shape that held each slice's
refractory map. We rebank the map on ``fakeram_256x64`` with the same addressing,
so the filter keeps its latency and throughput. The activity map already used a
shape of the release and does not change.

Refractory map
--------------

A slice holds a 4-bit age for each of its 512 x 64 pixels, 131,072 bits.

- Before: four 256x128 macros, one per pair index ``row[1:0]``. The address is
  ``{row[8:2], half}`` and a word holds the 32 ages of one half-row, the age of
  pixel ``i`` at bits ``[4i+3:4i]``.
- Now: eight ``fakeram_256x64`` in four pairs. A pair holds the half-rows of
  one ``{row[0], half}`` at address ``row[8:1]``, so the two halves of a row go to
  two different pairs and each pair has a free slot in every row for the
  scrubber. Within a pair, a low and a high macro share the address. The low macro holds pixels 0 to 15 of the half-row
  (bits ``[63:0]`` of the old word) and the high macro pixels 16 to 31 (bits
  ``[127:64]``). Pixel ``i`` sits at bits ``[4i+3:4i]`` of the low macro, or
  ``[4(i-16)+3:4(i-16)]`` of the high one.
- Both macros of a pair share the address and the chip enable and are always read
  and written together. The pair acts as the old 128-bit macro, so the two-cycle
  read-modify-write slot, the decision at ``c3`` and one half-row every two cycles
  stay as they were. Only the choice of pair and address changes.

Activity map
------------

A slice holds a 16-bit word for each of its 128 x 16 tiles, 32,768 bits, in four
``fakeram7_128x64`` banks.

- Bank ``b`` holds tile columns ``t`` with ``t mod 4 = b``.
- The address is the tile row ``row[8:2]``.
- Word ``j`` (bits ``[16j+15:16j]``) of bank ``b`` holds tile column ``4j + b``.

One read of all four banks at one address returns the whole tile row, so a tile
and both its neighbors are checked at once. A row reads its tile row once, in the
slot of its first issued half, and writes the write-back of both halves at the end
of that slot. The second half takes its results from registers, so the activity
banks are free in its slot.

Macros of a slice
-----------------

==========================  ======================  ==========================  ==============================
role                        shape                   address bits                data bits
==========================  ======================  ==========================  ==============================
refractory pair 0, low      ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 0 to 15
refractory pair 0, high     ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 16 to 31
refractory pair 1, low      ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 0 to 15
refractory pair 1, high     ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 16 to 31
refractory pair 2, low      ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 0 to 15
refractory pair 2, high     ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 16 to 31
refractory pair 3, low      ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 0 to 15
refractory pair 3, high     ``fakeram_256x64``      8, ``row[8:1]``             64, ages of pixels 16 to 31
activity bank 0             ``fakeram7_128x64``     7, ``row[8:2]``             64, tile columns 0, 4, 8, 12
activity bank 1             ``fakeram7_128x64``     7, ``row[8:2]``             64, tile columns 1, 5, 9, 13
activity bank 2             ``fakeram7_128x64``     7, ``row[8:2]``             64, tile columns 2, 6, 10, 14
activity bank 3             ``fakeram7_128x64``     7, ``row[8:2]``             64, tile columns 3, 7, 11, 15
==========================  ======================  ==========================  ==============================

Pair ``p`` holds the half-rows with ``{row[0], half} = p``.

The RTL reaches the macros only through ``evr_sram_256x64`` and
``evr_sram_128x64``.

Totals
------

- 12 SRAMs a slice and 8 x 12 = 96 in all, of which 64 are ``fakeram_256x64``
  and 32 ``fakeram7_128x64``.
- The rebank doubles the refractory macros from 32 to 64 and keeps their 131,072
  bits a slice.
- Each SRAM is taken at 1.5 mW for IR analysis, 18 mW a slice and 144 mW in all.
- The edge mirrors of release 1.1, two of 128 words of 16 bits in each slice
  (4,096 bits), are flip-flops behind clock gates, not SRAMs. The SRAM mapping
  above is that of release 1.0, unchanged, and the mirrors change none of these
  counts.
- The SRAM timing used in the plan (218 ps clock to output, 50 ps setup) comes
  from the kit's abstract, typical-only model, so figures that rest on it are
  estimates.
