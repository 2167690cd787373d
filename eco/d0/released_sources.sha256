8107bca3c369f31442bfc378fb53864e0c43d3e9f6d05d9fb661b22c45106fc5  build/c0/src/rtl/dpd_ahb_slave.sv
c1f938d31be129dda9ca28272ae0e3d0e425196007001647c28c094f32d087d2  build/c0/src/rtl/dpd_basis.sv
7dc838b5116104bb1bcce36af3640ef77018987f7969b5e3acec29e54adc88e9  build/c0/src/rtl/dpd_beamformer.sv
6d8fc0f7e33cd2a981a362e8af52535b5ba186bcc15ed78dd0b160cbd9d76327  build/c0/src/rtl/dpd_clock_gate.sv
9d5a95355d7795bd6a8ccb6fccdc01b962f1091c5adc85db7a47bcdc44b35cdf  build/c0/src/rtl/dpd_config_master.sv
6f16c425d11a62468fb2ad01a7b5d61621b06ebb4b8e6fadedf5dcef4c509844  build/c0/src/rtl/dpd_control.sv
8bde65713bab934b63eaf80fecd34b5b3740cdc87e10ce84f5e35c50d36da5e2  build/c0/src/rtl/dpd_converter_fifo.sv
6448654019e2c5cbdb2327fb8cb2c9c623fa21510c132b1dbe70005cb15ae72e  build/c0/src/rtl/dpd_corrector.sv
77a7333bebb88dfe08994e32b343586d704a688a8c09501dfc5fa6117aafb3a9  build/c0/src/rtl/dpd_coupling.sv
7b333c8a549f9ecc3c5623c2267843c9f174d0ac44f46407730cf1c409c1352a  build/c0/src/rtl/dpd_envelope.sv
a5a0bbc3783bae43ec82476e26eacf548ff58e6ebd697a252bc4a89e709c9ada  build/c0/src/rtl/dpd_input.sv
8372a66deab635c4f9736a8c2f5d490d3ca5f2bb9d7d0f600e3596fa90213150  build/c0/src/rtl/dpd_obs_capture.sv
90e83611bcd513cf76b3eb9b0ff509dc96d2a43ac95ce6df55ece924278ee31b  build/c0/src/rtl/dpd_passthrough.sv
e93df9ad1c99501691e0d36f9b309750772d432ca82fc99968d29c9d8dfbd2f2  build/c0/src/rtl/dpd_pkg.sv
012faa7355888bda453b2306f8d7da28e3b25c023064cc79297fba356ddb1acc  build/c0/src/rtl/dpd_precoder.sv
31235dd2b29ebac037ce0f3c99633bb00927a7c7fc37f1a15530414c29056676  build/c0/src/rtl/dpd_ram_256x128.sv
d638dd72d9da52183279fae90aea42e405468b22fd500135fa8f9a0460d55ab1  build/c0/src/rtl/dpd_ram_256x64.sv
5f81f1ddeff33d2c60d21fb9525f8e362b800610a1d933a7403029ffc70b4e40  build/c0/src/rtl/dpd_regfile_128x64.sv
9a14ac88c68836bbd233d87fd15571ba23fd7a7f36446fbaf89a0b8e77820695  build/c0/src/rtl/dpd_registers.sv
f2ba9bf291ff09ec666a125c9865caa72518237813c7300c765e767f173c892a  build/c0/src/rtl/dpd_reset_sync.sv
03f9d4eb32802a81993aa5a46dc15a6d79b79fc13e5f69c08b660aee8474039b  build/c0/src/rtl/dpd_sequencer.sv
4541e2346f42ce61c85d6adefc50dce633a5353b6431ab4aa20b68719b7e115e  build/c0/src/rtl/dpd_slice.sv
432ae9fc638152885c848445c57095ba70f38cb18721ef26ec5ca302945145ae  build/c0/src/rtl/dpd_slice_store.sv
d871b761c9d45346ab8e538055a26ef606fcf9d3642b36f146ad5a091c341783  build/c0/src/rtl/dpd_summer.sv
4ed84f083a853734b2f7dc6a260b88778116ea944ac065030b7cbd6a03043653  build/c0/src/rtl/dpd_sync.sv
81a60d3c53e62861efb8765c1cb328629e2d097071486d1094ade91271dd94f6  build/c0/src/rtl/dpd_tile.sv
43d8da8e6e5899e7481a318fc2775cc13316a47f8452528f05402681c18ae738  build/c0/src/rtl/dpd_toggle_sync.sv
b192b8e6db8d35e70ea86c090a4eb6332cbb67f9a56db297938e1f0f549e2db7  build/c0/src/rtl/dpd_tx_capture.sv
ab8713fff73c3a72d35e4da993b315e9d4df2c48629f3ecbdfbb42b7269de59f  build/eco1/src/rtl/dpd_control.sv
305cd279708399a215b91c6007a5e1d7bd7c9cb468a053ebb78f35c6b984bf79  build/eco1/src/rtl/dpd_registers.sv
e7c2032ba820b92816703472f108e4a427e41e1d616c620aadf23eaada82c262  build/eco1/src/rtl/dpd_summer.sv
1623d2810f098848b7fa7e13979709e0379dfda32fe19d92cb156f76876d77a6  build/eco1/src/rtl/dpd_tile.sv
ca79449bb2745e87a18c3ebbab76690fea47998694b6f2de7ebda22dc791e90e  build/eco2/src/rtl/dpd_control.sv
acf9a5ea8e4ee3bf593cd6800f2fa46fa190b0bc5b77bef82bdc5f748f05b2fd  build/eco2/src/rtl/dpd_registers.sv
d871b761c9d45346ab8e538055a26ef606fcf9d3642b36f146ad5a091c341783  build/eco2/src/rtl/dpd_summer.sv
1238ddf474ad796623611485cbfbf7cb528f795d3d60f78185777fe67c5fca61  build/eco2/src/rtl/dpd_tile.sv
039c22f44f69e231cca41a56c25f983597c0f4623dc3520221fdbc822d180cf0  designs/dpd_slice.json
ba586bf8999fa427f6c6639ef19e68bee7ff8bf0981ad876205391022f57baa8  designs/dpd_slice_1g2.json
5f985405343a810c040b431fb1f426121c1612c154a72d4a2ef6fe4c8693b222  designs/dpd_slice_b0.json
50a48c1bde0dfe96d606df23bc88369d292f5bc889e0672fdd2d135030149c92  designs/dpd_slice_c0.json
7f2f80c94358f75c1735d5985ab7fcebc6317a397d00edf5327e899418c4e1c4  designs/dpd_tile.json
5b79281855f28ff29affc3cff882405aaf772c461f2cbf7094954bc7d7dc9f8b  designs/dpd_tile_1g2.json
11b368d8d75177106edbb32e9e4150b90ed1a27593675bb8551e8001cbac4115  designs/dpd_tile_b0.json
c83b3e7152a5e941c02b4b31fdcba9aa617cb7e3ee799b28cb5c19f54b8ded63  designs/dpd_tile_c0.json
a6f89ba35289e37ceff36ac92fa4069676a7074c6dfb456b245ff55797ad17ff  eco/bench.patch
f7b64969551fbc00a5f351a5a12b4d1dda7dd58e264f8ed1b3e86b7881817e8e  eco/c0/dpd_slice_gate_checker.sv
9cf5484139c56471ab1421174646b9fcfc3471dea990684a504b0571ef514d3f  eco/c0/dpd_tile_gate_checker.sv
89e8e6aee03857a3702bb66b1046d77cdb888aaa6b78f9e5c092117893e5638f  eco/c0/rtl_slice.patch
5482ec9e68813ac3873f86ed1314ba7c79ef8e9595e663a848345e73cf06ab9e  eco/c0/rtl_top.patch
6f64f63a08c2a7850bf233470a5b57ed6aa13bed20d14a85f2aa50cd92f77395  eco/dpd_tile_eco1.json
2ac3a864e92392ef8ce1272b1bbe08d85f67a3efd0623d2f87fd0e42a2710717  eco/eco2/bench.patch
e99a107e14189a6973fcf3bb797bce37c8f0fb359f0513c2ad83b2754a6c900a  eco/eco2/dpd_tile_b1.json
bff2b352975458c032ee97f9d04e0b1971653fc5345ab18276012f80d88c4b60  eco/eco2/model.patch
5cf571a39407066a6549defaae8cba1993552c4c53276ab16cb7528c0e4c5848  eco/eco2/rtl.patch
7ead81b46d26806eea08019ce3d54f4bdb24c525b8ea0ae42fa5f97787d49587  eco/model.patch
d46136ab54f1d1c2f5f099e3b173fb5a4d2e6f4f102fd849ca4847f41e76f98c  eco/rtl.patch
8107bca3c369f31442bfc378fb53864e0c43d3e9f6d05d9fb661b22c45106fc5  rtl/dpd_ahb_slave.sv
c1f938d31be129dda9ca28272ae0e3d0e425196007001647c28c094f32d087d2  rtl/dpd_basis.sv
9723cb2948a195f0d1243a57560a03b67c4aed20281a8f2ff08d061e3523f845  rtl/dpd_beamformer.sv
6d8fc0f7e33cd2a981a362e8af52535b5ba186bcc15ed78dd0b160cbd9d76327  rtl/dpd_clock_gate.sv
9d5a95355d7795bd6a8ccb6fccdc01b962f1091c5adc85db7a47bcdc44b35cdf  rtl/dpd_config_master.sv
9e00b1e39d8296e34151102e0017852ddfbfc52a1551cfbf0ea87fcf95c1d448  rtl/dpd_control.sv
8a9750b994241500f3267760ea552117a03887fa0ff7f04da667f3db6470bd2f  rtl/dpd_converter_fifo.sv
8a77304b58d0bc73624cfb3ceb188ffbb397ceeb1db8435a0b50f1e55be1d44b  rtl/dpd_corrector.sv
635d089a5310a9eca4b2bd48422a1aaf5e595aff77f995045677290280f5ebb3  rtl/dpd_coupling.sv
7b333c8a549f9ecc3c5623c2267843c9f174d0ac44f46407730cf1c409c1352a  rtl/dpd_envelope.sv
a5a0bbc3783bae43ec82476e26eacf548ff58e6ebd697a252bc4a89e709c9ada  rtl/dpd_input.sv
24e9d6702580016ab2397c136168b020c74d5e5a19804e2e16b270adc336d809  rtl/dpd_obs_capture.sv
90e83611bcd513cf76b3eb9b0ff509dc96d2a43ac95ce6df55ece924278ee31b  rtl/dpd_passthrough.sv
e93df9ad1c99501691e0d36f9b309750772d432ca82fc99968d29c9d8dfbd2f2  rtl/dpd_pkg.sv
e4e629c739ebd6d2019c0c57f3a05590d0210a1b1ba2180a2f82a1270056659e  rtl/dpd_precoder.sv
31235dd2b29ebac037ce0f3c99633bb00927a7c7fc37f1a15530414c29056676  rtl/dpd_ram_256x128.sv
d638dd72d9da52183279fae90aea42e405468b22fd500135fa8f9a0460d55ab1  rtl/dpd_ram_256x64.sv
5f81f1ddeff33d2c60d21fb9525f8e362b800610a1d933a7403029ffc70b4e40  rtl/dpd_regfile_128x64.sv
1eca1902f53cc5bc892f8d3994c72ff55942e6a81d02b2cbad56d4e166383dd6  rtl/dpd_registers.sv
f2ba9bf291ff09ec666a125c9865caa72518237813c7300c765e767f173c892a  rtl/dpd_reset_sync.sv
03f9d4eb32802a81993aa5a46dc15a6d79b79fc13e5f69c08b660aee8474039b  rtl/dpd_sequencer.sv
d116e166de5c41dc9c98be38cd594061e059f230fef3476e677728eb8df0f692  rtl/dpd_slice.sv
83517873af6a0c6968d96669c33ca33cae88b1eab97ad9a4ae60514e7373a7e9  rtl/dpd_slice_store.sv
d0386f014c41eac7328311215547bc2a4a2dffbedf86800e4a261933195ca55c  rtl/dpd_summer.sv
4ed84f083a853734b2f7dc6a260b88778116ea944ac065030b7cbd6a03043653  rtl/dpd_sync.sv
6648af6bca6dedbb9a3bc9b12803f02ab55459e86e635a5fd355986e295a5105  rtl/dpd_tile.sv
43d8da8e6e5899e7481a318fc2775cc13316a47f8452528f05402681c18ae738  rtl/dpd_toggle_sync.sv
7c772b7957990a5ab55891a6daf3313d6b4313994d4045d4938bc4e5dc82325e  rtl/dpd_tx_capture.sv
