Storage table: control storage before and after
================================================

``make storage-table`` synthesizes the 1.0 RTL (commit 338a2e3, by ``git archive``) and this checkout's RTL, each
flat as the flow builds the block and again with the units kept, and writes ``doc/storage_table.rst`` with
``scripts/storage_table.py``. The table was first written at 82120a9 (commit 1f57cbd). We ran it again on a clean
clone of b458264 (the same RTL as 82120a9) with an empty build, ``make storage-table NUM_CORES=2``: it took
6 min 53 s and wrote ``doc/storage_table.rst`` byte-equal to the committed file.

Whole block:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells 1.0
     - um2 1.0
     - flops 1.0
     - cells 1.1
     - um2 1.1
     - flops 1.1
   * - flat, as the flow builds it
     - 59,423
     - 8,925
     - 12,489
     - 53,640
     - 8,159
     - 11,545
   * - units kept
     - 62,380
     - 9,222
     - 12,489
     - 56,284
     - 8,410
     - 11,545

Areas count scan flops. The units that changed, with the units kept:

.. list-table::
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
   * - warp table (new in 1.1)
     - 
     - 
     - 
     - 5,924
     - 1,094
     - 1,952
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

Packer, launch and warp table together went from 12,560 to 9,762 cells and from 3,597 to 2,739 flops; the order
table lost 3,220 cells with its check read ports cut from four to one and its launch tickets from six bits to five
(this run does not split the figure between the two). The attribute store, read
crossbar, setup, core registers and export stages are unchanged. The stores marked in the table, with the figure that
sizes each, are in the plan (Control storage in release 1.1) and in ``doc/storage_table.rst``.

The cell figure meets the 1.1 target of at most 57,400 cells and stays 7% over the requirements' estimate of about
50,000. What is left lies in the setup datapath (14,925 cells) and the attribute store's primitive table and warp
counters (13,965), which this release does not change.
