# Written by flow/eco_frozen.py from the final DEFs of release 1.0 and the ECO.
# The restart ECO changes key_fetch, the four key buffer readers and ident.

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the logic that the patched RTL dropped, adds its new logic and flops, and repairs timing; the cells below are those changes, by name"
except = [
  # removed: logic of release 1.0 that the patched RTL no longer uses (372)
  "_20112_",
  "_20113_",
  "_20131_",
  "_21983_",
  "_23773_",
  "_23779_",
  "_23780_",
  "_23919_",
  "_24434_",
  "_24435_",
  "_24701_",
  "_25059_",
  "_25142_",
  "_25512_",
  "_25513_",
  "_25514_",
  "_25515_",
  "_25857_",
  "_25949_",
  "_25950_",
  "_25951_",
  "_25952_",
  "_25953_",
  "_25954_",
  "_25955_",
  "_25956_",
  "_25957_",
  "_25958_",
  "_25959_",
  "_26273_",
  "_26274_",
  "_26275_",
  "_26292_",
  "_26294_",
  "_26295_",
  "_26296_",
  "_26306_",
  "_26307_",
  "_26329_",
  "_26330_",
  "_26331_",
  "_26332_",
  "_26340_",
  "_26341_",
  "_26342_",
  "_26343_",
  "_26344_",
  "_26345_",
  "_26346_",
  "_26349_",
  "_26350_",
  "_26351_",
  "_26353_",
  "_26354_",
  "_26355_",
  "_26356_",
  "_26357_",
  "_26358_",
  "_26359_",
  "_26360_",
  "_26361_",
  "_26362_",
  "_26497_",
  "_26500_",
  "_26501_",
  "_26615_",
  "_26616_",
  "_26681_",
  "_26748_",
  "_26750_",
  "_26770_",
  "_26848_",
  "_26849_",
  "_26851_",
  "_26852_",
  "_26853_",
  "_26854_",
  "_26855_",
  "_26856_",
  "_26915_",
  "_26919_",
  "_26922_",
  "_26926_",
  "_26927_",
  "_26928_",
  "_26929_",
  "_26932_",
  "_26933_",
  "_26934_",
  "_27014_",
  "_27015_",
  "_27016_",
  "_27024_",
  "_27091_",
  "_27092_",
  "_27197_",
  "_27198_",
  "_27200_",
  "_27201_",
  "_27208_",
  "_27209_",
  "_27210_",
  "_27211_",
  "_27250_",
  "_27251_",
  "_27591_",
  "_27592_",
  "_27593_",
  "_27594_",
  "_27595_",
  "_27596_",
  "_27599_",
  "_27641_",
  "_27643_",
  "_27644_",
  "_27646_",
  "_27649_",
  "_27650_",
  "_27651_",
  "_27652_",
  "_27655_",
  "_27656_",
  "_27657_",
  "_27658_",
  "_27659_",
  "_27660_",
  "_27661_",
  "_27662_",
  "_27663_",
  "_27664_",
  "_27665_",
  "_27666_",
  "_27667_",
  "_27668_",
  "_27673_",
  "_27675_",
  "_27676_",
  "_27677_",
  "_27678_",
  "_27993_",
  "_27995_",
  "_27996_",
  "_27999_",
  "_28000_",
  "_28087_",
  "_28089_",
  "_28090_",
  "_28091_",
  "_28092_",
  "_28093_",
  "_28095_",
  "_28096_",
  "_28098_",
  "_28099_",
  "_28101_",
  "_28102_",
  "_28103_",
  "_28104_",
  "_28368_",
  "_28369_",
  "_28370_",
  "_28371_",
  "_28372_",
  "_28373_",
  "_28374_",
  "_28375_",
  "_28376_",
  "_28377_",
  "_28378_",
  "_28379_",
  "_28380_",
  "_28381_",
  "_28382_",
  "_28383_",
  "_28384_",
  "_28385_",
  "_28386_",
  "_28697_",
  "_28699_",
  "_28700_",
  "_28714_",
  "_28715_",
  "_28716_",
  "_28717_",
  "_28718_",
  "_28719_",
  "_28720_",
  "_28722_",
  "_28723_",
  "_28724_",
  "_28725_",
  "_28726_",
  "_30684_",
  "_30685_",
  "_30686_",
  "_30687_",
  "_30688_",
  "_30689_",
  "_30690_",
  "_30691_",
  "_31614_",
  "_31615_",
  "_31616_",
  "_31617_",
  "_31618_",
  "_31619_",
  "_31620_",
  "_31621_",
  "_32440_",
  "_32441_",
  "_32442_",
  "_32443_",
  "_32444_",
  "_32446_",
  "_32447_",
  "_32448_",
  "_32450_",
  "_33288_",
  "_33289_",
  "_33290_",
  "_33291_",
  "_33292_",
  "_33293_",
  "_33294_",
  "_33295_",
  "_34708_",
  "_34709_",
  "_34710_",
  "_34714_",
  "_34715_",
  "_34716_",
  "_34925_",
  "_34927_",
  "_34928_",
  "_34932_",
  "_34933_",
  "_34937_",
  "_34938_",
  "_34941_",
  "_34942_",
  "_34943_",
  "_34944_",
  "_34945_",
  "_34948_",
  "_34950_",
  "_34951_",
  "_34952_",
  "_34953_",
  "_34954_",
  "_34958_",
  "_34963_",
  "_34964_",
  "_34965_",
  "_34966_",
  "_34973_",
  "_34975_",
  "_34977_",
  "_34979_",
  "_34980_",
  "_34981_",
  "_34983_",
  "_34984_",
  "_34997_",
  "_34998_",
  "_35000_",
  "_35001_",
  "_35002_",
  "_35003_",
  "_35005_",
  "_35006_",
  "_35015_",
  "_35016_",
  "_35019_",
  "_35020_",
  "_35026_",
  "_35028_",
  "_35030_",
  "_35031_",
  "_35034_",
  "_35035_",
  "_35043_",
  "_35044_",
  "_35097_",
  "_35099_",
  "_35100_",
  "_35102_",
  "_35103_",
  "_35107_",
  "_35108_",
  "_35111_",
  "_35112_",
  "_35115_",
  "_35116_",
  "_35119_",
  "_35120_",
  "_35122_",
  "_35123_",
  "_35126_",
  "_35127_",
  "_35131_",
  "_35132_",
  "_35135_",
  "_35136_",
  "_35137_",
  "_35138_",
  "_35242_",
  "_35243_",
  "_35244_",
  "_35245_",
  "_35246_",
  "_35247_",
  "_35248_",
  "_35369_",
  "_35370_",
  "_35371_",
  "_35372_",
  "_35373_",
  "_35374_",
  "_38541_",
  "_38543_",
  "_38544_",
  "_38545_",
  "_38546_",
  "_38548_",
  "_38550_",
  "_38551_",
  "_38552_",
  "_38554_",
  "fanout13188",
  "rebuffer11349",
  "rebuffer11451",
  "rebuffer11483",
  "rebuffer11492",
  "rebuffer11493",
  "rebuffer2057",
  "rebuffer3777",
  "rebuffer4018",
  "rebuffer4020",
  "rebuffer4206",
  "rebuffer4209",
  "rebuffer4211",
  "rebuffer4212",
  "rebuffer4214",
  "rebuffer4217",
  "rebuffer4218",
  "rebuffer4220",
  "rebuffer6090",
  "rebuffer6598",
  "rebuffer7299",
  "rebuffer7804",
  "rebuffer7956",
  "rebuffer8272",
  "rebuffer8273",
  "rebuffer8283",
  "rebuffer8284",
  "rebuffer8300",
  "rebuffer8346",
  "rebuffer8386",
  "rebuffer8411",
  "remap11669",
  "remap11682",
  "remap11683",
  "remap11684",
  "remap11708",
  "remap11709",
  "remap11710",
  "remap11711",
  "remap11712",
  "remap11713",
  "remap11714",
  "remap11715",
  "remap11716",
  # resized: cells that timing repair gave another size, which moved them (207)
  "_20124_",
  "_20138_",
  "_20563_",
  "_20783_",
  "_20830_",
  "_20835_",
  "_20864_",
  "_20867_",
  "_20907_",
  "_20921_",
  "_24330_",
  "_24348_",
  "_24379_",
  "_24384_",
  "_24520_",
  "_25407_",
  "_25746_",
  "_25808_",
  "_25810_",
  "_25824_",
  "_25865_",
  "_25869_",
  "_25907_",
  "_25935_",
  "_26166_",
  "_26169_",
  "_26309_",
  "_26317_",
  "_26318_",
  "_26325_",
  "_26403_",
  "_26407_",
  "_26475_",
  "_26788_",
  "_26908_",
  "_34947_",
  "_35045_",
  "fanout10718",
  "fanout10746",
  "fanout10897",
  "fanout10968",
  "fanout10972",
  "fanout10975",
  "fanout10982",
  "fanout10988",
  "fanout11200",
  "fanout11212",
  "fanout12558",
  "fanout12728",
  "fanout12784",
  "fanout12786",
  "fanout12837",
  "fanout12848",
  "fanout12891",
  "fanout12903",
  "fanout12912",
  "fanout12935",
  "fanout12986",
  "fanout12988",
  "fanout13011",
  "fanout13038",
  "fanout13039",
  "fanout13082",
  "fanout13083",
  "fanout13089",
  "fanout13107",
  "fanout13125",
  "fanout13126",
  "fanout13132",
  "fanout13163",
  "fanout13169",
  "fanout13176",
  "fanout13180",
  "fanout13181",
  "fanout13183",
  "fanout13187",
  "fanout13190",
  "fanout13191",
  "fanout13193",
  "fanout13195",
  "fanout13196",
  "fanout13197",
  "fanout13198",
  "fanout13200",
  "fanout13201",
  "fanout13204",
  "fanout13208",
  "fanout13209",
  "fanout13210",
  "fanout13211",
  "fanout13212",
  "input11015",
  "input11080",
  "rebuffer11296",
  "rebuffer11344",
  "rebuffer11372",
  "rebuffer11397",
  "rebuffer11401",
  "rebuffer11506",
  "rebuffer11530",
  "rebuffer11547",
  "rebuffer11553",
  "rebuffer11556",
  "rebuffer11558",
  "rebuffer11561",
  "rebuffer1484",
  "rebuffer1592",
  "rebuffer1614",
  "rebuffer1627",
  "rebuffer1633",
  "rebuffer1689",
  "rebuffer1698",
  "rebuffer2033",
  "rebuffer2064",
  "rebuffer2746",
  "rebuffer2867",
  "rebuffer2899",
  "rebuffer2900",
  "rebuffer4092",
  "rebuffer4096",
  "rebuffer5520",
  "rebuffer5522",
  "rebuffer5523",
  "rebuffer5526",
  "rebuffer5550",
  "rebuffer5570",
  "rebuffer5573",
  "rebuffer5575",
  "rebuffer5580",
  "rebuffer5581",
  "rebuffer5585",
  "rebuffer5589",
  "rebuffer5668",
  "rebuffer5672",
  "rebuffer5686",
  "rebuffer5687",
  "rebuffer5699",
  "rebuffer5703",
  "rebuffer5706",
  "rebuffer5718",
  "rebuffer5723",
  "rebuffer5725",
  "rebuffer5726",
  "rebuffer5727",
  "rebuffer5731",
  "rebuffer5735",
  "rebuffer6047",
  "rebuffer6049",
  "rebuffer6050",
  "rebuffer6058",
  "rebuffer6067",
  "rebuffer6079",
  "rebuffer6080",
  "rebuffer6089",
  "rebuffer6110",
  "rebuffer6113",
  "rebuffer6115",
  "rebuffer6116",
  "rebuffer6120",
  "rebuffer6151",
  "rebuffer6154",
  "rebuffer6169",
  "rebuffer6184",
  "rebuffer6185",
  "rebuffer6187",
  "rebuffer6190",
  "rebuffer6191",
  "rebuffer6200",
  "rebuffer6202",
  "rebuffer6203",
  "rebuffer6250",
  "rebuffer6267",
  "rebuffer6271",
  "rebuffer6285",
  "rebuffer6590",
  "rebuffer6686",
  "rebuffer6742",
  "rebuffer6795",
  "rebuffer6914",
  "rebuffer7147",
  "rebuffer7420",
  "rebuffer7426",
  "rebuffer7439",
  "rebuffer7663",
  "rebuffer7677",
  "rebuffer7792",
  "rebuffer7839",
  "rebuffer7862",
  "rebuffer8002",
  "rebuffer8023",
  "rebuffer8025",
  "rebuffer8063",
  "rebuffer8094",
  "rebuffer8242",
  "rebuffer8268",
  "rebuffer8269",
  "rebuffer8296",
  "rebuffer8341",
  "rebuffer8389",
  "remap11615",
  "remap11690",
  "remap11692",
  "u_dsc_queue.dsc_out[15]$_DFFE_PP_",
  "u_dsc_queue.dsc_valid$_DFFE_PP0P_",
  "u_dsc_queue.reserved[2]$_DFF_PP0_",
  "u_dsc_queue.reserved[3]$_DFF_PP0_",
  "u_ident.addr_q[2]$_DFFE_PP_",
  # moved: cells that timing repair moved to shorten a late path, or that the legalizer shifted (37)
  "_23924_",
  "_26314_",
  "_27373_",
  "_27376_",
  "_27378_",
  "_27380_",
  "_27432_",
  "_27454_",
  "_27491_",
  "_27507_",
  "_27534_",
  "_27544_",
  "_27551_",
  "_27564_",
  "_27565_",
  "_27568_",
  "_27653_",
  "_35089_",
  "_35092_",
  "_35238_",
  "_35241_",
  "hold12187",
  "rebuffer11292",
  "rebuffer1645",
  "rebuffer2747",
  "rebuffer6055",
  "rebuffer6064",
  "rebuffer6681",
  "rebuffer7422",
  "rebuffer845",
  "rebuffer850",
  "u_cfg.words[6][1]$_DFFE_PP_",
  "u_ident.din_q[157]$_DFFE_PP_",
  "u_ident.din_q[229]$_DFFE_PP_",
  "u_ident.entry3[157]$_DFF_P_",
  "u_ident.entry3[184]$_DFF_P_",
  "u_rmw.config_counters[26]$_DFFE_PP_",
  # added flops: registers that the patched RTL adds, each a new sink of its clock tree (55)
  "u_kbuf_reader0.release_slot_q[0]$_DFFE_PP0P_",
  "u_kbuf_reader0.release_slot_q[1]$_DFFE_PP0P_",
  "u_kbuf_reader0.release_slot_q[2]$_DFFE_PP0P_",
  "u_kbuf_reader0.release_slot_q[3]$_DFFE_PP0P_",
  "u_kbuf_reader0.release_slot_q[4]$_DFFE_PP0P_",
  "u_kbuf_reader1.release_slot_q[0]$_DFFE_PP0P_",
  "u_kbuf_reader1.release_slot_q[1]$_DFFE_PP0P_",
  "u_kbuf_reader1.release_slot_q[2]$_DFFE_PP0P_",
  "u_kbuf_reader1.release_slot_q[3]$_DFFE_PP0P_",
  "u_kbuf_reader1.release_slot_q[4]$_DFFE_PP0P_",
  "u_kbuf_reader2.release_slot_q[0]$_DFFE_PP0P_",
  "u_kbuf_reader2.release_slot_q[1]$_DFFE_PP0P_",
  "u_kbuf_reader2.release_slot_q[2]$_DFFE_PP0P_",
  "u_kbuf_reader2.release_slot_q[3]$_DFFE_PP0P_",
  "u_kbuf_reader2.release_slot_q[4]$_DFFE_PP0P_",
  "u_kbuf_reader3.release_slot_q[0]$_DFFE_PP0P_",
  "u_kbuf_reader3.release_slot_q[1]$_DFFE_PP0P_",
  "u_kbuf_reader3.release_slot_q[2]$_DFFE_PP0P_",
  "u_kbuf_reader3.release_slot_q[3]$_DFFE_PP0P_",
  "u_kbuf_reader3.release_slot_q[4]$_DFFE_PP0P_",
  "u_key_fetch.drop[0]$_DFF_PP0_",
  "u_key_fetch.drop[1]$_DFF_PP0_",
  "u_key_fetch.drop[2]$_DFF_PP0_",
  "u_key_fetch.drop[3]$_DFF_PP0_",
  "u_key_fetch.eligible[0]$_DFF_PP0_",
  "u_key_fetch.eligible[1]$_DFF_PP0_",
  "u_key_fetch.eligible[2]$_DFF_PP0_",
  "u_key_fetch.eligible[3]$_DFF_PP0_",
  "u_key_fetch.last_restart$_DFFE_PP0P_",
  "u_key_fetch.older[0]$_DFFE_PP0P_",
  "u_key_fetch.older[10]$_DFFE_PP0P_",
  "u_key_fetch.older[11]$_DFFE_PP0P_",
  "u_key_fetch.older[12]$_DFFE_PP0P_",
  "u_key_fetch.older[13]$_DFFE_PP0P_",
  "u_key_fetch.older[14]$_DFFE_PP0P_",
  "u_key_fetch.older[15]$_DFFE_PP0P_",
  "u_key_fetch.older[1]$_DFFE_PP0P_",
  "u_key_fetch.older[2]$_DFFE_PP0P_",
  "u_key_fetch.older[3]$_DFFE_PP0P_",
  "u_key_fetch.older[4]$_DFFE_PP0P_",
  "u_key_fetch.older[5]$_DFFE_PP0P_",
  "u_key_fetch.older[6]$_DFFE_PP0P_",
  "u_key_fetch.older[7]$_DFFE_PP0P_",
  "u_key_fetch.older[8]$_DFFE_PP0P_",
  "u_key_fetch.older[9]$_DFFE_PP0P_",
  "u_key_fetch.owed_restart[0]$_DFF_PP0_",
  "u_key_fetch.owed_restart[1]$_DFF_PP0_",
  "u_key_fetch.restart_key[0]$_DFFE_PP0P_",
  "u_key_fetch.restart_key[1]$_DFFE_PP0P_",
  "u_key_fetch.restart_key[2]$_DFFE_PP0P_",
  "u_key_fetch.restart_key[3]$_DFFE_PP0P_",
  "u_key_fetch.urgent_q[0]$_DFF_PP0_",
  "u_key_fetch.urgent_q[1]$_DFF_PP0_",
  "u_key_fetch.urgent_q[2]$_DFF_PP0_",
  "u_key_fetch.urgent_q[3]$_DFF_PP0_",
]
