===================================
Hand-off views of the final layouts
===================================

``make handoff`` (888 s, a step of ``make signoff`` in run
``clean_signoff``, beside flat timing) collected the views of both
levels' final databases in ``build/handoff``, from a clean checkout at
commit b1417d3. The engine in these views is the one whose setup missed
by 1.8 ps at SS (review finding L11), so they are not release views. The
manifest below is the ``MANIFEST.tsv`` that ``flow/handoff/manifest.py``
wrote, copied here unchanged (file, bytes, SHA-256). Equal hashes are
expected for the three SPEF files of a level, which hold one extraction,
and for the top's ``func`` and ``bist`` SDC files, which differ only in
comments that ``write_sdc`` does not keep.

::

    file	bytes	sha256
    README.txt	1601	88a553c75b1ff4a2c5b60bb3e1fb462a4243443e2013d415020c77b8d92e5477
    ldpc_decoder/ldpc_decoder.gds	259443724	ee33c9aa109b8407ef0329a4c37f4c16ddd8a8548b9fc6ecb7410b1aee493ac7
    ldpc_decoder/ldpc_decoder.lef	409461	668ee437aef2edc22ba2510f794e3f803baa040730a4c7b0e5cdc4c7d681dec4
    ldpc_decoder/ldpc_decoder.v	31481191	241c5632161d4ccb06099af9db7ee1c7c9975af257dfdac8189af7bdca3d6a08
    ldpc_decoder/ldpc_decoder_FF.lib	725693	ea557d92880d855dc9be24b761c1fb986c9b0094e04c82565b7161aff1fc7715
    ldpc_decoder/ldpc_decoder_FF.spef	51028308	1f460ee8a9e5036b776199398f938efb3b2c8a8316ab20cf4de3e1fd8f3be878
    ldpc_decoder/ldpc_decoder_SS.lib	727887	b3cf251b9bd5043601387bee04d4edf999de07631d386e62059f51246bb0545c
    ldpc_decoder/ldpc_decoder_SS.spef	51028308	1f460ee8a9e5036b776199398f938efb3b2c8a8316ab20cf4de3e1fd8f3be878
    ldpc_decoder/ldpc_decoder_TT.lib	726244	432612546017db9ab05809bbbc95a01f6268030d48178b4340b2e240cd1a47b6
    ldpc_decoder/ldpc_decoder_TT.spef	51028308	1f460ee8a9e5036b776199398f938efb3b2c8a8316ab20cf4de3e1fd8f3be878
    ldpc_decoder/ldpc_decoder_bist.sdc	431982	0d147db54fe3700310031db48d2357466d822374a196593014eab4c805f63330
    ldpc_decoder/ldpc_decoder_func.sdc	431982	0d147db54fe3700310031db48d2357466d822374a196593014eab4c805f63330
    ldpc_decoder/ldpc_decoder_pg.v	49326871	8d09de2f6b167c7e0ed12ad3fecdf7c973780ef260c2f7a56bfb765e968924b0
    ldpc_decoder/ldpc_decoder_shift.sdc	382844	303f5beff0d80a39e922e1e5c0125232d14f7f58a2f40501efc14b99113870e3
    ldpc_engine/engine_budgets.csv	2892	5fc4cde3dc14ccbfcb648acb325e8b357c740ae4f2af781d723b5e332ddedeb8
    ldpc_engine/ldpc_engine.gds	171416352	09909206d57aba1c7d809f9ca60590bb695dd735042f22b80f996f950c9dc9bd
    ldpc_engine/ldpc_engine.lef	310385	3999fd035f36e1e489aaa9a2f0cdf6003412b50d7f8d9616d9324d1fe9809466
    ldpc_engine/ldpc_engine.v	34835583	023f2fb4b34bf04d59ccd520ee3b463a1059466c2ef84a2b6d611e614ab95a78
    ldpc_engine/ldpc_engine_FF.lib	184577	ecc5bf93cd0b69559f731fca136b0dcdff81d9ff8ef3a537d3a1c893d928b599
    ldpc_engine/ldpc_engine_FF.spef	189395704	c23e3b72d13fb1876e19b53ff8a58fd33db8ae5c54f41c3a6933c97134c2ba95
    ldpc_engine/ldpc_engine_SS.lib	185026	bc478b72499d09c2b2650ecc143c3ef211894a0def1c41caf52929acf0f8c253
    ldpc_engine/ldpc_engine_SS.spef	189395704	c23e3b72d13fb1876e19b53ff8a58fd33db8ae5c54f41c3a6933c97134c2ba95
    ldpc_engine/ldpc_engine_TT.lib	184881	ad8572b7ebe27c770d92f46a712cfcb390acacaab3f15d358a2742b52884ec83
    ldpc_engine/ldpc_engine_TT.spef	189395704	c23e3b72d13fb1876e19b53ff8a58fd33db8ae5c54f41c3a6933c97134c2ba95
    ldpc_engine/ldpc_engine_bist.sdc	94912	a6439ea7a86e96d7d909acfa6af980946b788328626bee3027a8239d2bce894c
    ldpc_engine/ldpc_engine_context_bist.sdc	29398	cfdce51fb2720d5e426090bb338227d4fd8f2e1264c90293b253076fe6c54264
    ldpc_engine/ldpc_engine_context_func.sdc	29398	7528ac4829334ce256e1f7e69c6fb8dfa214bc2abd0a5a682ce82e70d194e732
    ldpc_engine/ldpc_engine_context_shift.sdc	18898	2ffb33330af0d4564fda6e75fdb4fefd4f3e26f7d844bf09849c28edd4b50879
    ldpc_engine/ldpc_engine_func.sdc	94912	903f64c6b3910a2b0718fffd44186a5c3cfd82042e06911d1ac6ccb5ebe4c455
    ldpc_engine/ldpc_engine_pg.v	51960147	e23d09eee13db440ede6e827cb744a18d1f5dcfa7730d0ddc337428f4a0ceb11
    ldpc_engine/ldpc_engine_shift.sdc	88326	adf52f266e0d5ab3516f1fe5be839d40dce0f79cfcca5bcd19313aa090111386
