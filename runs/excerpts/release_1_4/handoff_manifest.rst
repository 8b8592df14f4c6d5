.. Hand-off manifest of release 1.4 (ECO 2's top and the base partition), copied from the clean clone of commit 6236750
Assens-KSE hand-off set
=======================

This file is written by ``make handoff`` (``scripts/handoff_manifest.py``). Do not edit it.

Source
------

The set was built from commit ``6236750e25f386eb26fbc9dd63a1d9b134801516``, tree clean.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Report
     - Verdict
     - Report SHA-256
     - Files that sign-off read
   * - kse_partition
     - ``build/signoff/kse_partition_1200.release/report.json``
     - SIGNOFF PASS
     - ``c5607ea643f028ecd462fb291c924f631fcd1b0e38e5bc76001e5df2efd0fd2b``
     - the same GDS
   * - assens_kse
     - ``build/signoff/assens_kse_1200_eco2.release/report.json``
     - SIGNOFF PASS
     - ``7d0da44525525dc9de257292d6baf9edfa10caeb7cb3b84a50ec5abb060287d5``
     - the same GDS, abstract and timing views of the partition

Estimates
---------

In ``kse_partition``, the accumulator register files (``fakeregfile_128x64``) have a typical Liberty view only, which serves at SS and FF too. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late), so every slack through them and their power are estimates. Of the level's 21.7 mW, 12.2 mW is the macros' power.

In ``assens_kse``, the input-buffer SRAMs (``fakeram7_2048x39``) have a typical Liberty view only, which serves at SS and FF too. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late), so every slack through them and their power are estimates. Of the level's 93.6 mW, 91.2 mW is the macros' power.

The kit's SRAM and register-file macros have no layout. Each GDS keeps them as empty cells of their own name, for the macro's layout to be placed in:

- ``kse_partition/kse_partition.gds``: ``fakeregfile_128x64``
- ``assens_kse/assens_kse.gds``: ``fakeram7_2048x39``, ``fakeregfile_128x64``

Spare cells
-----------

Each ``spares.csv`` lists the level's spare cells with their place. A used spare was taken by an ECO and is wired into the logic. A free one has its inputs on its group's tie cells and its outputs open.

.. list-table::
   :header-rows: 1

   * - Level
     - List
     - Groups
     - Spares
     - Used
     - Free
     - Used spares
   * - kse_partition
     - ``kse_partition/spares.csv``
     - 8
     - 136
     - 0
     - 136
     - none
   * - assens_kse
     - ``assens_kse/spares.csv``
     - 13
     - 221
     - 19
     - 202
     - ``spare_g00_nand3``, ``spare_g00_nor3``, ``spare_g00_ao22``, ``spare_g00_oa22``, ``spare_g01_nand3``, ``spare_g01_nor3``, ``spare_g01_oai22``, ``spare_g01_oa22``, ``spare_g02_nor2``, ``spare_g02_nand3``, ``spare_g02_nor3``, ``spare_g02_oai22``, ``spare_g02_oa22``, ``spare_g05_nand3``, ``spare_g07_oa22``, ``spare_g11_nand3``, ``spare_g11_nor3``, ``spare_g11_ao22``, ``spare_g11_oa22``

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256
   * - ``assens_kse/assens_kse.func.sdc``
     - standalone constraints, func mode
     - 183,526
     - ``3f1b14ff613232204e26f2037c8053aa4a0fc1f496935ef2359cb69bd6baf756``
   * - ``assens_kse/assens_kse.gds``
     - layout, macros without layout kept as empty cells
     - 48,313,222
     - ``068b392c6d7083e7f78e6ad0ad4b99a84332937aa9b0923a8a111250da3693f5``
   * - ``assens_kse/assens_kse.lef``
     - abstract
     - 73,059
     - ``c3a03b0f1714266831ecd42b41afd1da44aac41406ed7e384f65e3ee3de0374c``
   * - ``assens_kse/assens_kse.shift.sdc``
     - standalone constraints, shift mode
     - 183,880
     - ``ad055fd4fcfa342a346c747eb05ffab758c1f7748abc2153faff9f1eb554706d``
   * - ``assens_kse/assens_kse.v``
     - final netlist, without fill
     - 1,178,667
     - ``550903320245c92e661c55e1bbb6a2d757bf75a5130b905484ace02c8c94389a``
   * - ``assens_kse/assens_kse_FF.lib``
     - timing view, FF
     - 1,069,769
     - ``52ef346a5ff6c945518165a147147afdd2380bea181d091c1085efbbe9deefb0``
   * - ``assens_kse/assens_kse_FF.spef``
     - parasitics, FF
     - 15,718,294
     - ``2e3b271524389e334fd68e7efb57e51d945428eba0a92b0009bf22060d7580ce``
   * - ``assens_kse/assens_kse_SS.lib``
     - timing view, SS
     - 1,075,685
     - ``521ce2c27d71b7d3388dc8bf6144a7aa128b34da75a880c83e1ca85792235806``
   * - ``assens_kse/assens_kse_SS.spef``
     - parasitics, SS
     - 15,718,294
     - ``2e3b271524389e334fd68e7efb57e51d945428eba0a92b0009bf22060d7580ce``
   * - ``assens_kse/assens_kse_TT.lib``
     - timing view, TT
     - 1,082,427
     - ``5de956874e33115099379e989776efeed988d8dcf9bcb7d22164a1e4391c5b21``
   * - ``assens_kse/assens_kse_TT.spef``
     - parasitics, TT
     - 15,718,294
     - ``2e3b271524389e334fd68e7efb57e51d945428eba0a92b0009bf22060d7580ce``
   * - ``assens_kse/bumps.toml``
     - bump sites
     - 4,503
     - ``5bb057574ad808f9a7bb08be1d33f4af9348277c059d3dd977a45760b9cc0d47``
   * - ``assens_kse/chains.txt``
     - scan chain list
     - 72,092
     - ``d3ad1812947aaa887f2f3178e75b74b84e9cbf6d45ea356104047f1ce673b3cb``
   * - ``assens_kse/final_cells.txt``
     - cell report of the final netlist
     - 737
     - ``fd1ca68136adc57682896902761c33132e2e8cce2a098286bc745dc404028a2f``
   * - ``assens_kse/spares.csv``
     - spare cells: name, cell, lower left corner in um, group, used or free
     - 12,772
     - ``0cb3ec81726cd155ae91eff6063e92cb2b418cbf0eaef7dfe2a965a36fc8923f``
   * - ``cells/approved.txt``
     - approved cell list
     - 8,019
     - ``9a0e3555a41874b94ee2ee31b8fd339114265084b3ad1b583351137f3096f780``
   * - ``cells/cell_list.py``
     - cell-list script
     - 16,558
     - ``f8457c922ac4892421ee7c15439a5034748c25f3b776d04631802f3ac6e6fdbe``
   * - ``cells/cells.tsv``
     - cell table of the approved list
     - 39,366
     - ``6c16339257488da8dfd282473da1e9f94579a18a6862e552457b825c0dc26ec3``
   * - ``cells/dont_use.txt``
     - barred cell patterns
     - 6,058
     - ``6c3a062979f7b93299c39dc3502ea2b8e5af9c429674e4971c3e8bb85744d845``
   * - ``kse_partition/chains.txt``
     - scan chain list
     - 122,227
     - ``b61a285076beca63f696ed87eef0d8c71976d3a87d6499fb284c2beb81a39899``
   * - ``kse_partition/final_cells.txt``
     - cell report of the final netlist
     - 752
     - ``8426995bd3ae4aa0e34159344828665e3b8cf264bbe157e71afec58a1be90987``
   * - ``kse_partition/kse_partition.func.sdc``
     - standalone constraints, func mode
     - 61,659
     - ``87d848b54415bfd7a8a169df08fa77f82852ad3c3c723311ce1122cc8b573761``
   * - ``kse_partition/kse_partition.gds``
     - layout, macros without layout kept as empty cells
     - 26,055,170
     - ``fb266115f53c0811e3d730c6f4c62e7a46cf8cf33c61563a4bb1039b56787e44``
   * - ``kse_partition/kse_partition.lef``
     - abstract
     - 26,534
     - ``233a1e9b764705d57181ebc6c7b69e60934886e94eab5d1006e265d3f7a28d1f``
   * - ``kse_partition/kse_partition.shift.sdc``
     - standalone constraints, shift mode
     - 61,769
     - ``6a6f0051039a3ebe4a164dc8c3f6ac61b2f09deb8c6c659d695611d76162de5f``
   * - ``kse_partition/kse_partition.v``
     - final netlist, without fill
     - 1,901,129
     - ``e1c4d810590da5e855487c7865e20fd3b8e0c5ec88db7e5f9ce64ac6d0e8ebf9``
   * - ``kse_partition/kse_partition_FF.lib``
     - timing view, FF
     - 356,288
     - ``465b05eca0e19b903978c03324aa247dac9cdfed5f5d556efa03656bd96f87f5``
   * - ``kse_partition/kse_partition_FF.spef``
     - parasitics, FF
     - 28,404,990
     - ``3651890f0dc4b088154a0fcbbd42d0ec7b0bfaa804f10369f80413874bcf4297``
   * - ``kse_partition/kse_partition_SS.lib``
     - timing view, SS
     - 346,177
     - ``0f7dc7a17e8a54064c0db36488c15953d760537068d1055b49a196140ae01226``
   * - ``kse_partition/kse_partition_SS.spef``
     - parasitics, SS
     - 28,404,990
     - ``3651890f0dc4b088154a0fcbbd42d0ec7b0bfaa804f10369f80413874bcf4297``
   * - ``kse_partition/kse_partition_TT.lib``
     - timing view, TT
     - 359,301
     - ``eb820eac42f07f58bbe6b226a46e8661812e108c29af4e81dcce427ddd5bd458``
   * - ``kse_partition/kse_partition_TT.spef``
     - parasitics, TT
     - 28,404,990
     - ``3651890f0dc4b088154a0fcbbd42d0ec7b0bfaa804f10369f80413874bcf4297``
   * - ``kse_partition/spares.csv``
     - spare cells: name, cell, lower left corner in um, group, used or free
     - 7,745
     - ``a3a0461c07c4c6644ead27b5a3b59c2dcc4190ca9448b3970b1cd8dee6bab3ae``
