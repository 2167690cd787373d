ab8713fff73c3a72d35e4da993b315e9d4df2c48629f3ecbdfbb42b7269de59f  build/eco1/src/rtl/dpd_control.sv
305cd279708399a215b91c6007a5e1d7bd7c9cb468a053ebb78f35c6b984bf79  build/eco1/src/rtl/dpd_registers.sv
e7c2032ba820b92816703472f108e4a427e41e1d616c620aadf23eaada82c262  build/eco1/src/rtl/dpd_summer.sv
1623d2810f098848b7fa7e13979709e0379dfda32fe19d92cb156f76876d77a6  build/eco1/src/rtl/dpd_tile.sv
ba586bf8999fa427f6c6639ef19e68bee7ff8bf0981ad876205391022f57baa8  designs/dpd_slice_1g2.json
5b79281855f28ff29affc3cff882405aaf772c461f2cbf7094954bc7d7dc9f8b  designs/dpd_tile_1g2.json
a6f89ba35289e37ceff36ac92fa4069676a7074c6dfb456b245ff55797ad17ff  eco/bench.patch
6f64f63a08c2a7850bf233470a5b57ed6aa13bed20d14a85f2aa50cd92f77395  eco/dpd_tile_eco1.json
7ead81b46d26806eea08019ce3d54f4bdb24c525b8ea0ae42fa5f97787d49587  eco/model.patch
d46136ab54f1d1c2f5f099e3b173fb5a4d2e6f4f102fd849ca4847f41e76f98c  eco/rtl.patch
8107bca3c369f31442bfc378fb53864e0c43d3e9f6d05d9fb661b22c45106fc5  rtl/dpd_ahb_slave.sv
c1f938d31be129dda9ca28272ae0e3d0e425196007001647c28c094f32d087d2  rtl/dpd_basis.sv
9723cb2948a195f0d1243a57560a03b67c4aed20281a8f2ff08d061e3523f845  rtl/dpd_beamformer.sv
6d8fc0f7e33cd2a981a362e8af52535b5ba186bcc15ed78dd0b160cbd9d76327  rtl/dpd_clock_gate.sv
9d5a95355d7795bd6a8ccb6fccdc01b962f1091c5adc85db7a47bcdc44b35cdf  rtl/dpd_config_master.sv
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
f2ba9bf291ff09ec666a125c9865caa72518237813c7300c765e767f173c892a  rtl/dpd_reset_sync.sv
03f9d4eb32802a81993aa5a46dc15a6d79b79fc13e5f69c08b660aee8474039b  rtl/dpd_sequencer.sv
d116e166de5c41dc9c98be38cd594061e059f230fef3476e677728eb8df0f692  rtl/dpd_slice.sv
83517873af6a0c6968d96669c33ca33cae88b1eab97ad9a4ae60514e7373a7e9  rtl/dpd_slice_store.sv
4ed84f083a853734b2f7dc6a260b88778116ea944ac065030b7cbd6a03043653  rtl/dpd_sync.sv
43d8da8e6e5899e7481a318fc2775cc13316a47f8452528f05402681c18ae738  rtl/dpd_toggle_sync.sv
7c772b7957990a5ab55891a6daf3313d6b4313994d4045d4938bc4e5dc82325e  rtl/dpd_tx_capture.sv
