Assens-KSE hand-off set
=======================

This file is written by ``make handoff`` (``scripts/handoff_manifest.py``). Do not edit it.

Source
------

The set was built from commit ``10793f2483cc84ae668ac82fabc5a49cd8175448``, tree clean.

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
     - ``build/signoff/kse_partition_1200/report.json``
     - SIGNOFF PASS
     - ``3a10244ade9a1a543d9245d325d6b6e80e542fae28935a0ba604d0de63b52a69``
     - the same GDS
   * - assens_kse
     - ``build/signoff/assens_kse_1200/report.json``
     - SIGNOFF PASS
     - ``9f8c191a6d862dab243b8cde89942fb78e1fccc12884add8f19900a4175eb3a4``
     - the same GDS, abstract and timing views of the partition

Estimates
---------

In ``kse_partition``, the accumulator register files (``fakeregfile_128x64``) have a typical Liberty view only, which serves at SS and FF too. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late), so every slack through them and their power are estimates. Of the level's 21.8 mW, 12.2 mW is the macros' power.

In ``assens_kse``, the input-buffer SRAMs (``fakeram7_2048x39``) have a typical Liberty view only, which serves at SS and FF too. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late), so every slack through them and their power are estimates. Of the level's 94.0 mW, 91.5 mW is the macros' power.

The kit's SRAM and register-file macros have no layout. Each GDS keeps them as empty cells of their own name, for the macro's layout to be placed in:

- ``kse_partition/kse_partition.gds``: ``fakeregfile_128x64``
- ``assens_kse/assens_kse.gds``: ``fakeram7_2048x39``, ``fakeregfile_128x64``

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
     - 175,422
     - ``eda344a5a0efdeba777d3bed209b56d427de1c47b72347d57d0d0b71a91b9157``
   * - ``assens_kse/assens_kse.gds``
     - layout, macros without layout kept as empty cells
     - 47,666,172
     - ``7231ae7291091fa510363ca6ef19dc13f86ccf64189b3b32e9dd4d026fb23a9b``
   * - ``assens_kse/assens_kse.lef``
     - abstract
     - 73,059
     - ``0a8829cdc8d8e04050379a8ba728c977ad38d82df91dbbef9c92eb6990d65fc3``
   * - ``assens_kse/assens_kse.shift.sdc``
     - standalone constraints, shift mode
     - 175,760
     - ``80373ac0ece821909f20ad21af1c99cb54d7138de478137f4b0981e916caf89d``
   * - ``assens_kse/assens_kse.v``
     - final netlist, without fill
     - 1,129,680
     - ``3e9076a319bf29df22ca961c676c3a688e3252c5a204c9657a92c3fd413cf067``
   * - ``assens_kse/assens_kse_FF.lib``
     - timing view, FF
     - 1,080,628
     - ``3d1d0545c6cddf97c38c9f9a0e439c924368c4d303a4d44985f6e9652a958cf4``
   * - ``assens_kse/assens_kse_FF.spef``
     - parasitics, FF
     - 15,632,979
     - ``17efbce701a56a2d9365f0695ee4b02a8daed0e19ce295b410c4c7fd42ec2b67``
   * - ``assens_kse/assens_kse_SS.lib``
     - timing view, SS
     - 1,076,543
     - ``f92c4808b2fe91651d6b99d3425f5679f290b0d11484b0e066ab02784ce241ec``
   * - ``assens_kse/assens_kse_SS.spef``
     - parasitics, SS
     - 15,632,979
     - ``17efbce701a56a2d9365f0695ee4b02a8daed0e19ce295b410c4c7fd42ec2b67``
   * - ``assens_kse/assens_kse_TT.lib``
     - timing view, TT
     - 1,087,482
     - ``674bf6e6bc48df5e68e7b39653540636b3e0e412b8b783f7e5914edee8b0b53c``
   * - ``assens_kse/assens_kse_TT.spef``
     - parasitics, TT
     - 15,632,979
     - ``17efbce701a56a2d9365f0695ee4b02a8daed0e19ce295b410c4c7fd42ec2b67``
   * - ``assens_kse/bumps.toml``
     - bump sites
     - 4,503
     - ``5bb057574ad808f9a7bb08be1d33f4af9348277c059d3dd977a45760b9cc0d47``
   * - ``assens_kse/chains.txt``
     - scan chain list
     - 72,092
     - ``5c8e3aa28a547e577351a51ff9db196bd0def1851a13fc3cc3ac701c77dc409b``
   * - ``assens_kse/final_cells.txt``
     - cell report of the final netlist
     - 742
     - ``841c62f9143f8b2b6043bb8609f1e78f968d7dae7e396c8e8db1bdc32b080b69``
   * - ``cells/approved.txt``
     - approved cell list
     - 8,019
     - ``9a0e3555a41874b94ee2ee31b8fd339114265084b3ad1b583351137f3096f780``
   * - ``cells/cell_list.py``
     - cell-list script
     - 14,432
     - ``ce1c5c759d60d4270ab0386fef7857e41f9007f30440ce7e0eaed13f671bcf78``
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
     - ``ee49dabdafe518916755bdd9ded71c8ed411cea7a00082d9ef46461feb146cb5``
   * - ``kse_partition/final_cells.txt``
     - cell report of the final netlist
     - 759
     - ``476468d558bae521ac58d4a9a2c6475ff9daa980973ab79aeaf796f801a2cace``
   * - ``kse_partition/kse_partition.func.sdc``
     - standalone constraints, func mode
     - 61,443
     - ``e270bb904d9ae0c14f8d0538a7bb6673fbf01a42bfffbe3294575017fa4575ae``
   * - ``kse_partition/kse_partition.gds``
     - layout, macros without layout kept as empty cells
     - 25,518,570
     - ``e43cffeacf40a695faa4269a1431198fa092b0dcddc20aef86b882e27042afb1``
   * - ``kse_partition/kse_partition.lef``
     - abstract
     - 26,534
     - ``233a1e9b764705d57181ebc6c7b69e60934886e94eab5d1006e265d3f7a28d1f``
   * - ``kse_partition/kse_partition.shift.sdc``
     - standalone constraints, shift mode
     - 61,553
     - ``e099b9ee38095f5c27b495a4aa1e528c5d5ea94326dcf8e9b14f1937fc2580e9``
   * - ``kse_partition/kse_partition.v``
     - final netlist, without fill
     - 1,902,764
     - ``4e6969956da4c51f35a5aea2a784c520708480a37ebfb463fc183aa01f2d9aed``
   * - ``kse_partition/kse_partition_FF.lib``
     - timing view, FF
     - 352,195
     - ``1ebfcf7e73cbc4ea28a528bd2eba9a272e2f2b4fceb5f5bac19d567ff60df4a6``
   * - ``kse_partition/kse_partition_FF.spef``
     - parasitics, FF
     - 28,107,009
     - ``89db928cf2b7c6e8593bac65b860afe3fcbfe0756a99a3d311f0a142e38b53ad``
   * - ``kse_partition/kse_partition_SS.lib``
     - timing view, SS
     - 347,050
     - ``ad80de7ff97d42d900dd1b78edafd0a275d541790a8504815cebfb2b936ca0be``
   * - ``kse_partition/kse_partition_SS.spef``
     - parasitics, SS
     - 28,107,009
     - ``89db928cf2b7c6e8593bac65b860afe3fcbfe0756a99a3d311f0a142e38b53ad``
   * - ``kse_partition/kse_partition_TT.lib``
     - timing view, TT
     - 359,532
     - ``6ac8a69cf23039c08d0414e95bca2cde2b41a143b00cee522b907a2ea27faa18``
   * - ``kse_partition/kse_partition_TT.spef``
     - parasitics, TT
     - 28,107,009
     - ``89db928cf2b7c6e8593bac65b860afe3fcbfe0756a99a3d311f0a142e38b53ad``
