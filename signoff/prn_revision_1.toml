[[allow]]
what = "constant_output"
names = ["cfg_rdata[17]"]
reason = "ID[19:16], REVISION, reads 1 in release 2.1"
