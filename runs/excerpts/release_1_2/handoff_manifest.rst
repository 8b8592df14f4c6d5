Assens-KSE hand-off set
=======================

This file is written by ``make handoff`` (``scripts/handoff_manifest.py``). Do not edit it.

Source
------

The set was built from commit ``4671e2257585e7039cb5726ea3be5f71b60f4039``, tree clean.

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
     - ``build/signoff/kse_partition/report.json``
     - SIGNOFF PASS
     - ``2c8ffbe8b8ca9b1d0b5ad5210b35f93a9f86937f97396222d44dfc0a2c357c8e``
     - the same GDS
   * - assens_kse
     - ``build/signoff/assens_kse_eco1/report.json``
     - SIGNOFF PASS
     - ``85532ebfea0d7e2d4cc59da17880bbf024aba2477687495a326109eab54705d3``
     - ``assens_kse/assens_kse.gds`` not among its inputs

Estimates
---------

In ``kse_partition``, the accumulator register files (``fakeregfile_128x64``) have a typical Liberty view only, which serves at SS and FF too. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late), so every slack through them and their power are estimates. Of the level's 19.9 mW, 11.6 mW is the macros' power.

In ``assens_kse``, the input-buffer SRAMs (``fakeram7_2048x39``) have a typical Liberty view only, which serves at SS and FF too. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late), so every slack through them and their power are estimates. Of the level's 86.2 mW, 84.0 mW is the macros' power.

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
     - 171,700
     - ``87181563a402ed17337af11569f668faf7f21a1e29b8db7f3d8e584ab014018b``
   * - ``assens_kse/assens_kse.gds``
     - layout, macros without layout kept as empty cells
     - 47,620,142
     - ``a2a88e8eecd012e40628be29708b8f3f501fb6340386fb13ddc2c7488ae98dc2``
   * - ``assens_kse/assens_kse.lef``
     - abstract
     - 73,059
     - ``0a8829cdc8d8e04050379a8ba728c977ad38d82df91dbbef9c92eb6990d65fc3``
   * - ``assens_kse/assens_kse.shift.sdc``
     - standalone constraints, shift mode
     - 172,022
     - ``7499547234ca380b5b8b11e3ec68b9ed4c06e2a90166ad7c6d8bad70353d9227``
   * - ``assens_kse/assens_kse.v``
     - final netlist, without fill
     - 1,103,954
     - ``ce880dd6af6a07d99c8572a5306c0a85e2ea41b306bf73e184b62edc307cb12d``
   * - ``assens_kse/assens_kse_FF.lib``
     - timing view, FF
     - 1,054,370
     - ``82bc4e7efef7c81ae85aa4e78bd332401dbec3194d808473249765b1f21543bb``
   * - ``assens_kse/assens_kse_FF.spef``
     - parasitics, FF
     - 15,280,940
     - ``147ce12f0ca558e96e37ffea40bd732bb9a9d51c97f0aeb0c4a2f4b1c9be7051``
   * - ``assens_kse/assens_kse_SS.lib``
     - timing view, SS
     - 1,090,039
     - ``bcb8801cada9781912520c69d30193aeed61e6bd8a1f34a77d2456dbf27c256d``
   * - ``assens_kse/assens_kse_SS.spef``
     - parasitics, SS
     - 15,280,940
     - ``147ce12f0ca558e96e37ffea40bd732bb9a9d51c97f0aeb0c4a2f4b1c9be7051``
   * - ``assens_kse/assens_kse_TT.lib``
     - timing view, TT
     - 1,072,872
     - ``c03be7fa69267f77b9fec43768a4bfb576d304f1eb9b6f0d43c66f795cd0741b``
   * - ``assens_kse/assens_kse_TT.spef``
     - parasitics, TT
     - 15,280,940
     - ``147ce12f0ca558e96e37ffea40bd732bb9a9d51c97f0aeb0c4a2f4b1c9be7051``
   * - ``assens_kse/bumps.toml``
     - bump sites
     - 4,503
     - ``5bb057574ad808f9a7bb08be1d33f4af9348277c059d3dd977a45760b9cc0d47``
   * - ``assens_kse/chains.txt``
     - scan chain list
     - 72,089
     - ``ee2c9aec9023ebfb945af253e8bfd04fbf685022d5758ce616ef75ea6806cf94``
   * - ``assens_kse/final_cells.txt``
     - cell report of the final netlist
     - 737
     - ``65d8cb4d15e35f90bb8b23ddc25f672079bec6d50794f7104e52c96fb0bc170c``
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
     - ``4ccc3b2ac942a8ec68e41abbca7edac2364d4ee1c1a64fd2762a16484f5eeee7``
   * - ``kse_partition/final_cells.txt``
     - cell report of the final netlist
     - 745
     - ``26a522de23af8ad9c221b8bc3125472bee8795f24b2c7690b3f325ae0490de98``
   * - ``kse_partition/kse_partition.func.sdc``
     - standalone constraints, func mode
     - 61,659
     - ``8f1f09bc5b3a8c2f50a5515ecd45c717a61a54bcbd28c05fa1f728903327288d``
   * - ``kse_partition/kse_partition.gds``
     - layout, macros without layout kept as empty cells
     - 25,534,480
     - ``14ee2464e64009913df49d28f68cdd250bf9d0904b5a0fa747fcbcc35f7d8c52``
   * - ``kse_partition/kse_partition.lef``
     - abstract
     - 26,534
     - ``233a1e9b764705d57181ebc6c7b69e60934886e94eab5d1006e265d3f7a28d1f``
   * - ``kse_partition/kse_partition.shift.sdc``
     - standalone constraints, shift mode
     - 61,769
     - ``aa98cf3a881afbdf98c4648c5c63dec13336c8d14a5c1002a18b6909f251a4fa``
   * - ``kse_partition/kse_partition.v``
     - final netlist, without fill
     - 1,942,356
     - ``7e232693a17c18638e2e446adcbd6a0376d00c49d0ddef26c41a7568eee990a9``
   * - ``kse_partition/kse_partition_FF.lib``
     - timing view, FF
     - 368,799
     - ``8db98923ba49ded1be17c1f5a6d8233604b37c7aa7bae4e913a872f8151b7432``
   * - ``kse_partition/kse_partition_FF.spef``
     - parasitics, FF
     - 28,426,156
     - ``384473115304e061fc1fea1d2905a583f53664f734b1f1fc78acb8ec4fa25d8c``
   * - ``kse_partition/kse_partition_SS.lib``
     - timing view, SS
     - 346,868
     - ``06a5f8a9eb3fb562a1c01e747799d9eaea64bd7974aded3010688d1db694f579``
   * - ``kse_partition/kse_partition_SS.spef``
     - parasitics, SS
     - 28,426,156
     - ``384473115304e061fc1fea1d2905a583f53664f734b1f1fc78acb8ec4fa25d8c``
   * - ``kse_partition/kse_partition_TT.lib``
     - timing view, TT
     - 367,271
     - ``ab8f46e99a36b6b9ace847285e613f8602dd36975bb8469d75a85ed13e96a323``
   * - ``kse_partition/kse_partition_TT.spef``
     - parasitics, TT
     - 28,426,156
     - ``384473115304e061fc1fea1d2905a583f53664f734b1f1fc78acb8ec4fa25d8c``
