.. Written by scripts/storage_table.py from the synthesized netlists of 1.0, 1.1.

.. list-table:: Flat synthesis, as the flow builds the block
   :header-rows: 1

   * - release
     - cells
     - um2 with scan flops
     - flops
   * - 1.0
     - 59,423
     - 8,925
     - 12,489
   * - 1.1
     - 53,640
     - 8,159
     - 11,545

.. list-table:: Per unit, from the synthesis with the units kept
   :header-rows: 1

   * - unit
     - cells 1.0
     - um2 1.0
     - flops 1.0
     - cells 1.1
     - um2 1.1
     - flops 1.1
   * - packer
     - 3,495
     - 599
     - 1,009
     - 1,402
     - 210
     - 289
   * - launch
     - 9,065
     - 1,545
     - 2,588
     - 2,436
     - 363
     - 498
   * - allocator
     - 6,731
     - 918
     - 1,121
     - 6,651
     - 902
     - 1,099
   * - order table
     - 7,921
     - 932
     - 768
     - 4,701
     - 613
     - 704
   * - warp table
     - 
     - 
     - 
     - 5,924
     - 1,094
     - 1,952
   * - attribute store
     - 13,965
     - 2,019
     - 2,561
     - 13,965
     - 2,019
     - 2,561
   * - read crossbar
     - 3,356
     - 563
     - 932
     - 3,356
     - 563
     - 932
   * - setup
     - 14,925
     - 2,126
     - 2,494
     - 14,925
     - 2,126
     - 2,494
   * - core registers
     - 1,006
     - 148
     - 175
     - 1,006
     - 148
     - 175
   * - other logic at the top level
     - 1,916
     - 373
     - 841
     - 1,918
     - 373
     - 841
   * - whole block
     - 62,380
     - 9,222
     - 12,489
     - 56,284
     - 8,410
     - 11,545

.. list-table:: Control and data storage
   :header-rows: 1

   * - store
     - entries x bits
     - holds
     - depth set by
     - flops 1.0
     - um2 1.0
     - flops 1.1
     - um2 1.1
     - marked
   * - closed-warp queue
     - 32 x 27 and head / 32 x 5 and head of 11
     - buffer slot of each closed warp; the head adds its primitive
     - one entry per buffer slot, since every closed warp holds one
     - 891
     - 325
     - 160
     - 58
     - 1.0: same fact twice: tile, ticket, primitive and quad count are also written into the launch record, and each warp occupies only one of the two stores at a time
   * - close events
     - 2 x 23
     - warps closed by one quad
     - a covered end-of-primitive quad on a new tile closes two warps
     - 48
     - 17
     - 48
     - 17
     - 
   * - warp records
     - 32 x 56
     - the same fields; the packer writes tile, ticket, primitive and quads at close, launch the rest at allocation
     - one per quad-buffer slot
     - 1,792
     - 653
     - 0
     - 0
     - 1.0: granules also in the allocator's slot table, base and component count also in the primitive table (a read port on either costs more than the flops); 1.1: granules, base and component count as in 1.0
   * - core queues
     - 4 x 16 x 5 and pointers / 32 links of 5 and 4 x 15 of pointers
     - per record the next warp of the same core; per core the first and last waiting warp and their count
     - one link per buffer slot
     - 372
     - 136
     - 220
     - 80
     - 1.0: deeper than needed: 64 entries for at most 32 waiting warps (32 buffer slots)
   * - queue heads
     - 4 x 27 / 4 x 29
     - as in 1.0, with a checked flag and a next flag
     - one per core
     - 112
     - 41
     - 120
     - 44
     - 1.0: copies of the record, kept in flops for the launch choice; 1.1: as in 1.0
   * - launch output and prefetch
     - 2 x 128
     - launch beat and the next quad row
     - one beat, one row read ahead
     - 256
     - 93
     - 256
     - 93
     - 
   * - allocation output
     - 57 / 35
     - the decision, granules, base, component count and buffer slot
     - one decision per cycle
     - 57
     - 21
     - 35
     - 13
     - 1.0: tile, ticket, quads and primitive pass through only to be written into the record
   * - slot tables
     - 64 x 14
     - granules and primitive of each reserved core slot
     - 4 cores x 16 warp slots; a slot stays reserved until its release
     - 896
     - 327
     - 896
     - 327
     - 
   * - issue tickets
     - 64 x 6
     - next ticket of each tile
     - 64 tiles; the descriptor carries the ticket modulo 64
     - 384
     - 140
     - 384
     - 140
     - 
   * - launch tickets
     - 64 x 6 / 64 x 5
     - ticket of each tile's next launch, modulo 32
     - 64 tiles
     - 384
     - 140
     - 320
     - 117
     - 1.0: wider than needed: at most 32 warps wait between ticket and launch, so five bits compare exactly; four check read ports, one per core head; 1.1: one check read port
   * - primitive table
     - 64 x 27 and a one-hot pointer
     - as in 1.0
     - 64 primitives between header and retirement; warps per primitive up to 96 (32 + 64)
     - 1,728
     - 630
     - 1,728
     - 630
     - 
   * - write staging
     - 4 x 104
     - as in 1.0
     - one per bank, placed in the bank's channel
     - 416
     - 152
     - 416
     - 152
     - 
   * - bank return
     - 4 x 96
     - bank read data
     - one stage of the four-cycle read
     - 384
     - 140
     - 384
     - 140
     - 
   * - request queues
     - 4 x 2 x 13
     - as in 1.0
     - two per core, so that rd_req_ready is a register
     - 124
     - 45
     - 124
     - 45
     - 
   * - crossbar and output
     - 2 x 4 x 96
     - as in 1.0
     - two stages of the four-cycle read
     - 768
     - 280
     - 768
     - 280
     - 
   * - coefficient sets
     - 4 x 128
     - as in 1.0
     - a header may enter while earlier primitives' components are in the pipeline
     - 512
     - 187
     - 512
     - 187
     - 
   * - setup control pipeline
     - per stage
     - as in 1.0
     - one per pipeline stage
     - 601
     - 219
     - 601
     - 219
     - 
   * - export stages
     - 2 x 272
     - export bus
     - exactly two cycles pin to pin
     - 544
     - 198
     - 544
     - 198
     - 
