[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]"]
reason = "ID[19:16], REVISION, reads 2 in release 2.2"
