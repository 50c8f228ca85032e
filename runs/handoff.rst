===================================
Hand-off views of the final layouts
===================================

``make handoff`` (466 s of its own steps, run by hand in run
``bist_mend_release`` after flat timing, beside the top's release run and
IR in ``bist``) collected the views of both levels' final databases in
``build/handoff``. These are the views of release 1.1 (commit ac79cee),
whose sign-off runs read SIGNOFF PASS at both levels. The manifest below
is the ``MANIFEST.tsv`` that ``flow/handoff/manifest.py`` wrote, copied
here unchanged (file, bytes, SHA-256). Equal hashes are expected for the
three SPEF files of a level, which hold one extraction, and for the top's
``func`` and ``bist`` SDC files, which differ only in comments that
``write_sdc`` does not keep.

::

    file	bytes	sha256
    README.txt	1601	88a553c75b1ff4a2c5b60bb3e1fb462a4243443e2013d415020c77b8d92e5477
    ldpc_decoder/ldpc_decoder.gds	262958430	9f41803b4d3d7ea1d944a2f7203a70752eb3ec5a5e6b470c014ed5fcc54310c3
    ldpc_decoder/ldpc_decoder.lef	409461	668ee437aef2edc22ba2510f794e3f803baa040730a4c7b0e5cdc4c7d681dec4
    ldpc_decoder/ldpc_decoder.v	31468653	d5c161af6e3bafab8f5d02bad48a5d0e88169372b2a7d3b02d4f52ef2aab9994
    ldpc_decoder/ldpc_decoder_FF.lib	713210	fa53a494cdb132752555fa07c28fce478eddf31ff9a7a2898b525f044dd33b7d
    ldpc_decoder/ldpc_decoder_FF.spef	51552146	5104a076fa12e7170ceff67f23a0c131efc57da62a3c548457707f8fef252a0b
    ldpc_decoder/ldpc_decoder_SS.lib	715340	dd1199698b290e2bd6a04580c80555ae8426053d2622fa7563d35b97fd5bf734
    ldpc_decoder/ldpc_decoder_SS.spef	51552146	5104a076fa12e7170ceff67f23a0c131efc57da62a3c548457707f8fef252a0b
    ldpc_decoder/ldpc_decoder_TT.lib	713731	d45502fd1089b42e8efe88bcc1d48048d385b1bf8a81d5f286c1c14fbe878650
    ldpc_decoder/ldpc_decoder_TT.spef	51552146	5104a076fa12e7170ceff67f23a0c131efc57da62a3c548457707f8fef252a0b
    ldpc_decoder/ldpc_decoder_bist.sdc	427946	6a06fd36569f57b51b88daa171657f40f498556c9d8cf21ac59d264a7c2c540c
    ldpc_decoder/ldpc_decoder_func.sdc	427946	6a06fd36569f57b51b88daa171657f40f498556c9d8cf21ac59d264a7c2c540c
    ldpc_decoder/ldpc_decoder_pg.v	49327083	fb10f2019c1f8309a813e8f03b7df8f9ee2da185a7e21eec56da34cd8c5003bf
    ldpc_decoder/ldpc_decoder_shift.sdc	355022	3bf5813e204e49d56c734767322e6ac724f7762a07c5d5474982bb231c55e295
    ldpc_engine/engine_budgets.csv	2966	b8ab5c0160a3edcc107916b41e8001798e137829aa5c43529081fb66ac3d54b5
    ldpc_engine/ldpc_engine.gds	174667456	14b67efdbab5043c3173555ac9e66bf70056e1302bd909cd129ad63b1d20b0eb
    ldpc_engine/ldpc_engine.lef	310385	cf56b77fa6aa0155bbefe7b189983930aeabafd15f3bea335b707222f6472196
    ldpc_engine/ldpc_engine.v	34967466	35425612e94a4f3d2eaf41dcd6044baeb9517ef00ad44beb1cbd93fbf0f0beb8
    ldpc_engine/ldpc_engine_FF.lib	181974	d212c3e03550bd9945aaa606bd6e952b1f3c2fff10346f5e440645c020db06f0
    ldpc_engine/ldpc_engine_FF.spef	194879675	e94c39ef5d1aa311f8579e070c997b257b1a6f676bc64bff2b6de5339d6408f7
    ldpc_engine/ldpc_engine_SS.lib	182441	2f0ede9ef5f553f2570b7e63fbb5a5363366e3759b70d5172496123f9abdcfce
    ldpc_engine/ldpc_engine_SS.spef	194879675	e94c39ef5d1aa311f8579e070c997b257b1a6f676bc64bff2b6de5339d6408f7
    ldpc_engine/ldpc_engine_TT.lib	182297	326f603e3d84fec20275a27642ecc6478748b37d70b05af19dc19be988794403
    ldpc_engine/ldpc_engine_TT.spef	194879675	e94c39ef5d1aa311f8579e070c997b257b1a6f676bc64bff2b6de5339d6408f7
    ldpc_engine/ldpc_engine_bist.sdc	95712	2069279e8c03bef9cc3dc8464f7d992105d5a4306ba977fcb14e73f87bac2ddc
    ldpc_engine/ldpc_engine_context_bist.sdc	29396	d8c39bed6aa3bdfdaa9bca682c997ab2a8bcf6e39e22c2d0488d67b9d98b891a
    ldpc_engine/ldpc_engine_context_func.sdc	29396	88c2859749ccc5a675e3af9897bed0fd1f39393bcf3cc3e7ebb9c69a174590eb
    ldpc_engine/ldpc_engine_context_shift.sdc	19152	b1199b644a32c8772bfed8d93267be7ddab7d6b7abefe6b34eefa07a1451c727
    ldpc_engine/ldpc_engine_func.sdc	95712	627ea258dca360308281da1e480302dcf2808b966c61c690c2327c946c7273d9
    ldpc_engine/ldpc_engine_pg.v	52180728	fb4ab880a13df892fb9465ea285746bcdb85c19fd4841afdacf12e87e2d36301
    ldpc_engine/ldpc_engine_shift.sdc	95238	88cc50a3af67f443c66d9865ba2c3ce24c430a95686773fa3158c42403bc3f0b
