===================================
Hand-off views of the final layouts
===================================

``make handoff`` (841 s, a step of ``make signoff`` in run
``release_signoff``, beside flat timing) collected the views of both
levels' final databases in ``build/handoff``, from a clean checkout at
commit 63852b6. These are the views of release 1.0, whose sign-off runs read SIGNOFF PASS at both levels. The
manifest below is the ``MANIFEST.tsv`` that ``flow/handoff/manifest.py``
wrote, copied here unchanged (file, bytes, SHA-256). Equal hashes are
expected for the three SPEF files of a level, which hold one extraction,
and for the top's ``func`` and ``bist`` SDC files, which differ only in
comments that ``write_sdc`` does not keep.

::

    file	bytes	sha256
    README.txt	1601	88a553c75b1ff4a2c5b60bb3e1fb462a4243443e2013d415020c77b8d92e5477
    ldpc_decoder/ldpc_decoder.gds	259609196	722a3d5836f04a09d4b3d6b7ed9cefcdb349683ef28c12ceed7d4399dc612187
    ldpc_decoder/ldpc_decoder.lef	409461	668ee437aef2edc22ba2510f794e3f803baa040730a4c7b0e5cdc4c7d681dec4
    ldpc_decoder/ldpc_decoder.v	31487466	eaa7b973c0df6b6ebb7e3d405c930c29efec107081b577c159f6a7268833e975
    ldpc_decoder/ldpc_decoder_FF.lib	725680	ad709730ebe2b1756fc39c79bd2d5e372c701dad18bbcb6b166134b708f1a667
    ldpc_decoder/ldpc_decoder_FF.spef	51066444	796ecb831bc549f82832b6b280307a34d814b02ea4ec3b03d26edbe2409a7dad
    ldpc_decoder/ldpc_decoder_SS.lib	727796	f59cf450618f4ed58b4c5dcc3e2397727c94845bf754e506e1cdfc6617b67317
    ldpc_decoder/ldpc_decoder_SS.spef	51066444	796ecb831bc549f82832b6b280307a34d814b02ea4ec3b03d26edbe2409a7dad
    ldpc_decoder/ldpc_decoder_TT.lib	726238	e8b9758c88725f37bd5c472cd359729680c12cfa143e719498e64cac764fd7c8
    ldpc_decoder/ldpc_decoder_TT.spef	51066444	796ecb831bc549f82832b6b280307a34d814b02ea4ec3b03d26edbe2409a7dad
    ldpc_decoder/ldpc_decoder_bist.sdc	432192	ffc3c903e48117eb0c6153b533f2fe04e8adb1b0fbd3ecfb60e95c265706c6b7
    ldpc_decoder/ldpc_decoder_func.sdc	432192	ffc3c903e48117eb0c6153b533f2fe04e8adb1b0fbd3ecfb60e95c265706c6b7
    ldpc_decoder/ldpc_decoder_pg.v	49334010	92e75496422347ad5a3ddf2e8856e688580582a344fdc79ca48740415f2766be
    ldpc_decoder/ldpc_decoder_shift.sdc	384764	252415bcdf3f9be80d5614bf26e1d702b00017a421a5bb4b6c2e4381c308fb82
    ldpc_engine/engine_budgets.csv	2892	3f3725abe8dfaa36f4c7ae3ea5cdb9d7bbc0ed0c484dfaa75dbf807a6d1f129c
    ldpc_engine/ldpc_engine.gds	171540556	a2ae5fbb99fd8c64081bfde1cc335cca043f1470839794cdfa937e425cb7146e
    ldpc_engine/ldpc_engine.lef	310385	13ccde508632d97fc083acbbc69200137dbd0918f5577b1fbdb146aec46fa0d7
    ldpc_engine/ldpc_engine.v	34844749	802d8f350c42df806b8f7fa2707828f143536a96964163819ea4ec2591c83994
    ldpc_engine/ldpc_engine_FF.lib	184577	5f8611d0a226e7de175b09903638a3a2a910988b3c8b70c62560aae5cce650a9
    ldpc_engine/ldpc_engine_FF.spef	189704362	f6ba3367c9275378b98ca326819ec5f22c0668160dbb708a934a231556ec1777
    ldpc_engine/ldpc_engine_SS.lib	185025	b7a519aaeb0950b3ea122b3294386cee49fef80bb8f5900b90ebb37ee84e6902
    ldpc_engine/ldpc_engine_SS.spef	189704362	f6ba3367c9275378b98ca326819ec5f22c0668160dbb708a934a231556ec1777
    ldpc_engine/ldpc_engine_TT.lib	184880	e715f61764c970e4f2b4423f806cb4931cf0fb9372c2b7287baee85dbc857003
    ldpc_engine/ldpc_engine_TT.spef	189704362	f6ba3367c9275378b98ca326819ec5f22c0668160dbb708a934a231556ec1777
    ldpc_engine/ldpc_engine_bist.sdc	96502	44fcb7a58e4a6175f6f9c64d73cfdac8344eabf6e1592840ad783430799de105
    ldpc_engine/ldpc_engine_context_bist.sdc	29398	f7702a829257da7dde62973634b0163fa58b8fb28b894e2f0ea5550b7630bf25
    ldpc_engine/ldpc_engine_context_func.sdc	29398	66828fb0043afaa73329fd4250b14653b998dfb443d8cf06517662bdf511b916
    ldpc_engine/ldpc_engine_context_shift.sdc	18898	1089ce27246aea920374ff520dfa0d7fe437d1d5db92535e02cea7bc98ffb9df
    ldpc_engine/ldpc_engine_func.sdc	96502	29c67f1587fbec85e42c7b3246adf3d0cdba04d775664818076c36c21096fedb
    ldpc_engine/ldpc_engine_pg.v	51976303	5327934738b71e4f198aa6aa0b90765c9c6cd2450de67c3d4c02e5011d8b472e
    ldpc_engine/ldpc_engine_shift.sdc	88830	6aabd58281904af61afe0034fd99937eb8054badb13bfc04142134aa1b7b7f83
