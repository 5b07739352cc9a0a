release,level,file,sha256
1.0,clu_channel,build/clu_channel/final.def,a7dd8cda30c6a262700fb68b86066d06213bce4b965628a644a8abae6e4b523a
1.0,clu_channel,build/clu_channel/final.gds,e9a994fadae8aee2a034d350d489aedb37e4d1837a4b4fded3fd69d3e2b7afa5
1.0,clu_top,build/clu_top/final.def,8d7032481d914017126319e0ede13a0757536f56b8610aeaca3ab207666581a9
1.0,clu_top,build/clu_top/final.gds,3ebbcbf516a3de8c2e74365d92c73e03699b00505e3aba64d2540727e72d0670
1.1,clu_channel,build/eco/clu_channel/final.def,a6c5892c42c8805b4e08aed4d458623670607d3c16424fa354b507088a4c51f2
1.1,clu_channel,build/eco/clu_channel/final.gds,f205d6b3ed644c4caf3f75530d47de5ff1e67d4ec32dfa1bfdc118f8ce5be4d3
1.1,clu_top,build/eco/clu_top/final.def,3ec8a8e640bc9098421b6d11b9c96a60ec95ec5a9ed8832767da67751014a1fd
1.1,clu_top,build/eco/clu_top/final.gds,33b42058b248a0a984bf1ae58c39472274021ff887859cfa869d155af8259d80
1.2,clu_channel,build/lp/clu_channel/final.def,322986ff72c9947215f8c1c57840ae57ffe43871824c7a83530af717c07357e0
1.2,clu_channel,build/lp/clu_channel/final.gds,2c46cbf2d22408c985221635d507f252c34c76c94896a22ede643367170d3bc6
1.2,clu_top,build/lp/clu_top/final.def,9bd39812103495318883ba3d8b74aa5965056e76fb3aba1bfa551dfbc66f421d
1.2,clu_top,build/lp/clu_top/final.gds,68cf60f393bf1b6d087612a88724ce23c66f4391ca5b3f5408c6c37808041c9a
1.3,clu_channel,build/grade/clu_channel/final.def,929453d69dfc2dd2642ba4cb311aafbad320f037338a35bcbc4dcc10510364d6
1.3,clu_channel,build/grade/clu_channel/final.gds,5ec94ac79f2691128bbf24057a67dcb360e8b9846d4de2766ae8bc4be30bba5e
1.3,clu_top,build/grade/clu_top/final.def,292911e4bb40803b6e08dd600cec8265ddd3e2bda709ef3a25d3752694d70f32
1.3,clu_top,build/grade/clu_top/final.gds,6fa509bc37685e78d252ba8d2472ef5a22f9365729923e3ae9b87770541832f7
1.4,clu_channel,build/ar/clu_channel/final.def,92ed6c5881c25292a393a2f346d3d2b2fed8b9126b41024750f84efab0993bfb
1.4,clu_channel,build/ar/clu_channel/final.gds,235bb53d00c481eda794aaffc9e6182e09cdf5234cb71efd20b50289163826d1
1.4,clu_top,build/ar/clu_top/final.def,f98a073746d189753e87f48d804f4638eb79d8fc659a000450f469806cf1049b
1.4,clu_top,build/ar/clu_top/final.gds,7dff1fbdd4d885b0b62ae773da4ef23568279200b7071a0547cb9a453f618efe
1.5,clu_channel,build/respin_ar/clu_channel/final.def,92ed6c5881c25292a393a2f346d3d2b2fed8b9126b41024750f84efab0993bfb
1.5,clu_channel,build/respin_ar/clu_channel/final.gds,235bb53d00c481eda794aaffc9e6182e09cdf5234cb71efd20b50289163826d1
1.5,clu_top,build/respin_ar/clu_top/final.def,9f5a1c91193fd7039584f0b64e6cca12519d7dbb93a26cb27873023ec6f961e5
1.5,clu_top,build/respin_ar/clu_top/final.gds,59666fa6fdd5c01c5dcbffe8bbae7aa96ee1fd3567ca739b14f99d283f0555c2
1.6,clu_channel,build/respin_ar/clu_channel/final.def,92ed6c5881c25292a393a2f346d3d2b2fed8b9126b41024750f84efab0993bfb
1.6,clu_channel,build/respin_ar/clu_channel/final.gds,235bb53d00c481eda794aaffc9e6182e09cdf5234cb71efd20b50289163826d1
1.6,clu_top,build/respin_ar/clu_top/final.def,9f5a1c91193fd7039584f0b64e6cca12519d7dbb93a26cb27873023ec6f961e5
1.6,clu_top,build/respin_ar/clu_top/final.gds,59666fa6fdd5c01c5dcbffe8bbae7aa96ee1fd3567ca739b14f99d283f0555c2
