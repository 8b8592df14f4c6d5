Assens-KSE hand-off set
=======================

This file is written by ``make handoff`` (``scripts/handoff_manifest.py``). Do not edit it.

Source
------

The set was built from commit ``49a1653b0dc1445553aa4d7db20e9238776272a7``, tree clean.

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
     - ``4d8b1ee21ba32ebf873528bc1544461bf133a980fb1f300e52889877bc0343a4``
     - the same GDS
   * - assens_kse
     - ``build/signoff/assens_kse/report.json``
     - SIGNOFF PASS
     - ``3190271fdb1aaa8bfb9b77be3831d60141f2ec6bec9a134b811cafae2584cf75``
     - the same GDS, abstract and timing views of the partition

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
     - 174,500
     - ``f2210bda60667367b867adf2cfc33b79fff558baaa8347d1cc4060a72e71bfc6``
   * - ``assens_kse/assens_kse.gds``
     - layout, macros without layout kept as empty cells
     - 47,586,998
     - ``8adef642495dee9285b5579d4e0e2b08b5531713a516dae897214fd708506f68``
   * - ``assens_kse/assens_kse.lef``
     - abstract
     - 73,059
     - ``0a8829cdc8d8e04050379a8ba728c977ad38d82df91dbbef9c92eb6990d65fc3``
   * - ``assens_kse/assens_kse.shift.sdc``
     - standalone constraints, shift mode
     - 174,830
     - ``7aa78529fd446b39f20a1397df87eb0cb63ef7b9b7a700519e6606a8dbef589e``
   * - ``assens_kse/assens_kse.v``
     - final netlist, without fill
     - 1,100,601
     - ``8e718e83ec78d936ef4dfc256c20f8c12c8033615f8703ca939844ed2444fc5d``
   * - ``assens_kse/assens_kse_FF.lib``
     - timing view, FF
     - 1,054,124
     - ``933add609c59eed197048d6302ded7a84ed0259ed2d9ef8557b3840af34eb982``
   * - ``assens_kse/assens_kse_FF.spef``
     - parasitics, FF
     - 15,225,333
     - ``9a362f6a1c8f1110d20c2826853f9a2250b83251197f1b4ee970f12c1db78373``
   * - ``assens_kse/assens_kse_SS.lib``
     - timing view, SS
     - 1,090,155
     - ``1de771f395a0ecd055d137f95cb3420b7f9da38eabe52ce9bb8831c81005537f``
   * - ``assens_kse/assens_kse_SS.spef``
     - parasitics, SS
     - 15,225,333
     - ``9a362f6a1c8f1110d20c2826853f9a2250b83251197f1b4ee970f12c1db78373``
   * - ``assens_kse/assens_kse_TT.lib``
     - timing view, TT
     - 1,072,770
     - ``8b43a7300ba5acc2b213c9177c2fa01d8ce135669529ee9e48d7179327acc502``
   * - ``assens_kse/assens_kse_TT.spef``
     - parasitics, TT
     - 15,225,333
     - ``9a362f6a1c8f1110d20c2826853f9a2250b83251197f1b4ee970f12c1db78373``
   * - ``assens_kse/bumps.toml``
     - bump sites
     - 4,503
     - ``5bb057574ad808f9a7bb08be1d33f4af9348277c059d3dd977a45760b9cc0d47``
   * - ``assens_kse/chains.txt``
     - scan chain list
     - 71,956
     - ``321bab96337d3d6b4dde0b1938687bf53782425d73fa7051fb98773b7038d375``
   * - ``assens_kse/final_cells.txt``
     - cell report of the final netlist
     - 730
     - ``abd0b9461edf544317d471aa169c2117496e72d73bc2f8fd6cfc494fcbd2be47``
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
     - ``43658cbe4e6da7477f0b80400dfebb593f612bc3be75454b61c3ae7464fe37f4``
   * - ``kse_partition/kse_partition_SS.lib``
     - timing view, SS
     - 346,868
     - ``06a5f8a9eb3fb562a1c01e747799d9eaea64bd7974aded3010688d1db694f579``
   * - ``kse_partition/kse_partition_SS.spef``
     - parasitics, SS
     - 28,426,156
     - ``43658cbe4e6da7477f0b80400dfebb593f612bc3be75454b61c3ae7464fe37f4``
   * - ``kse_partition/kse_partition_TT.lib``
     - timing view, TT
     - 367,271
     - ``ab8f46e99a36b6b9ace847285e613f8602dd36975bb8469d75a85ed13e96a323``
   * - ``kse_partition/kse_partition_TT.spef``
     - parasitics, TT
     - 28,426,156
     - ``43658cbe4e6da7477f0b80400dfebb593f612bc3be75454b61c3ae7464fe37f4``
