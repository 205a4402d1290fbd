8bf8f64f979d64cb3db6ebc2577d8972d55fb452cb69a53e00eb78e0c11725b7  build/evb_port_deep/abstract/evb_port_deep.lef
3a58f81a08b2336d1df489eaf8df660152463b2442ac6499d5ad90e4a22d3dd2  build/evb_port_deep/abstract/evb_port_deep_slow.lib
a55da600d12126f5cc161b5e4b767b3448919d009e387afcf119770eae4da013  build/evb_port_deep/abstract/evb_port_deep_typ.lib
dcf627809bed337e2d2909a1bf8082027af944dbd5ea78ef11e9e5d66e479565  build/evb_port_deep/abstract/evb_port_deep_fast.lib
3c158417deb1288e47e6cdc878b40d423b033a468fd2d3c234312054af6bd29a  build/mauke_evb_deep/finish.def
b8f0d9e6b8ee5277b3aca4396995e6ef7964c24696d4f921d74b4a63f488b82b  build/mauke_evb_deep/synth.v
