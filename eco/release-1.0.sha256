be48b997d521ad009249666e4bf0a25118597b52aa7ae56acbeb8f9516ff65cc  build/evb_port/abstract/evb_port.lef
7ee48aa61e8c1fbeb295010f92b0a92ce220d7391ee5c1a42108fd6695c1d9af  build/evb_port/abstract/evb_port_fast.lib
5c0cbb3e0297a8c558f6846e8445e0b7feeabbadb996640927536d0c0fa51d54  build/evb_port/abstract/evb_port_slow.lib
d934d6207cdfa6edb31cf2370b547c82be9485d72676df6b71fa7b0a66be7994  build/evb_port/abstract/evb_port_typ.lib
33b998d244c496a62d29919ef8324090c0f6d0c0bea323b6d97e1cba661baed1  build/mauke_evb/finish.def
f6199f2e52be71b6cfb069585c887dc0108160dea613bac18972f57e6530acc0  build/mauke_evb/synth.v
