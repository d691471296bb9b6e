deed7d78620c3216588dc61e35f80f263ed4ac5197d4757da918938da1575635  ace_top.gds  (GDS records, with the dates of BGNLIB and BGNSTR set to zero)
7bc4f7f5337cc20a6b76b9f974ec4387b6f75eb093f36dd3cd8c661cfeb03a63  ace_top.v  (whole file)
5247c4192b6c5e256b2ccddade0aecd6ff6ec97c749f8cc903de75fdc1558ab6  ace_top_fast.spef  (whole file but its *DATE line)
221d8f9bd36c0d1b74efeda92c9365df26f280034f4aff4df2e0c5688edcb04f  ace_top_pg.v  (whole file)
0efd685c3d5c980bb235adfb5ddf1784c4637f1d830c385c5229490ca7c2f4ae  ace_top_slow.spef  (whole file but its *DATE line)
7a5de276538a124aeeb1686870c248e05589865b538eeda812479d2f6bd8f281  ace_top_typ.spef  (whole file but its *DATE line)
