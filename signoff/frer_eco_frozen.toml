# Written by flow/eco_frozen.py from the final DEFs of release 1.0 and the ECO.
# The restart ECO changes key_fetch, the four key buffer readers and ident.

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the logic that the patched RTL dropped, adds its new logic and flops, and repairs timing; the cells below are those changes, by name"
except = [
  # removed: logic of release 1.0 that the patched RTL no longer uses (400)
  "_20112_",
  "_20113_",
  "_20131_",
  "_21983_",
  "_22025_",
  "_23773_",
  "_23779_",
  "_23780_",
  "_23919_",
  "_24435_",
  "_24701_",
  "_25059_",
  "_25142_",
  "_25512_",
  "_25513_",
  "_25514_",
  "_25515_",
  "_25949_",
  "_25951_",
  "_25952_",
  "_25953_",
  "_25955_",
  "_25956_",
  "_25957_",
  "_25958_",
  "_25959_",
  "_26273_",
  "_26274_",
  "_26275_",
  "_26291_",
  "_26292_",
  "_26293_",
  "_26294_",
  "_26296_",
  "_26306_",
  "_26307_",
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
  "_26348_",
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
  "_26501_",
  "_26615_",
  "_26616_",
  "_26681_",
  "_26748_",
  "_26750_",
  "_26770_",
  "_26849_",
  "_26851_",
  "_26852_",
  "_26853_",
  "_26854_",
  "_26855_",
  "_26856_",
  "_26898_",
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
  "_27602_",
  "_27641_",
  "_27643_",
  "_27644_",
  "_27646_",
  "_27649_",
  "_27652_",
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
  "_27669_",
  "_27673_",
  "_27674_",
  "_27675_",
  "_27676_",
  "_27677_",
  "_27678_",
  "_27995_",
  "_27996_",
  "_28000_",
  "_28087_",
  "_28089_",
  "_28090_",
  "_28091_",
  "_28092_",
  "_28093_",
  "_28094_",
  "_28095_",
  "_28096_",
  "_28098_",
  "_28099_",
  "_28100_",
  "_28101_",
  "_28102_",
  "_28103_",
  "_28104_",
  "_28368_",
  "_28369_",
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
  "_28711_",
  "_28712_",
  "_28713_",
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
  "_32445_",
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
  "_34711_",
  "_34714_",
  "_34715_",
  "_34716_",
  "_34925_",
  "_34926_",
  "_34927_",
  "_34928_",
  "_34932_",
  "_34933_",
  "_34934_",
  "_34935_",
  "_34936_",
  "_34937_",
  "_34938_",
  "_34939_",
  "_34940_",
  "_34941_",
  "_34942_",
  "_34943_",
  "_34944_",
  "_34945_",
  "_34946_",
  "_34948_",
  "_34949_",
  "_34950_",
  "_34951_",
  "_34952_",
  "_34953_",
  "_34954_",
  "_34957_",
  "_34958_",
  "_34959_",
  "_34960_",
  "_34961_",
  "_34962_",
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
  "_35013_",
  "_35014_",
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
  "_35041_",
  "_35042_",
  "_35043_",
  "_35044_",
  "_35097_",
  "_35098_",
  "_35099_",
  "_35100_",
  "_35102_",
  "_35103_",
  "_35104_",
  "_35105_",
  "_35106_",
  "_35107_",
  "_35108_",
  "_35110_",
  "_35111_",
  "_35112_",
  "_35115_",
  "_35116_",
  "_35119_",
  "_35120_",
  "_35121_",
  "_35122_",
  "_35123_",
  "_35125_",
  "_35126_",
  "_35127_",
  "_35128_",
  "_35129_",
  "_35130_",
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
  "_35368_",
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
  "_38547_",
  "_38548_",
  "_38549_",
  "_38550_",
  "_38551_",
  "_38552_",
  "_38554_",
  "rebuffer11349",
  "rebuffer11451",
  "rebuffer11492",
  "rebuffer11493",
  "rebuffer1488",
  "rebuffer2024",
  "rebuffer2045",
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
  "remap11693",
  "remap11708",
  "remap11709",
  "remap11710",
  "remap11711",
  "remap11712",
  "remap11713",
  "remap11714",
  "remap11715",
  "remap11716",
  # resized: cells that timing repair gave another size, which moved them (165)
  "_20137_",
  "_20864_",
  "_22237_",
  "_23924_",
  "_24379_",
  "_24697_",
  "_24699_",
  "_25060_",
  "_25152_",
  "_25407_",
  "_25449_",
  "_25808_",
  "_25810_",
  "_26201_",
  "_26318_",
  "_26325_",
  "_26453_",
  "_26455_",
  "_29072_",
  "_29092_",
  "_35403_",
  "_35424_",
  "_35635_",
  "fanout10804",
  "fanout10962",
  "fanout10967",
  "fanout10972",
  "fanout10973",
  "fanout10975",
  "fanout10982",
  "fanout10983",
  "fanout10984",
  "fanout11212",
  "fanout12728",
  "fanout12784",
  "fanout12786",
  "fanout12848",
  "fanout13038",
  "fanout13052",
  "fanout13055",
  "fanout13059",
  "fanout13082",
  "fanout13083",
  "fanout13107",
  "fanout13111",
  "fanout13124",
  "fanout13125",
  "fanout13131",
  "fanout13132",
  "fanout13148",
  "fanout13163",
  "fanout13169",
  "fanout13177",
  "fanout13180",
  "fanout13181",
  "fanout13187",
  "fanout13190",
  "fanout13191",
  "fanout13193",
  "fanout13194",
  "fanout13195",
  "fanout13196",
  "fanout13197",
  "fanout13200",
  "fanout13201",
  "fanout13204",
  "fanout13208",
  "fanout13209",
  "fanout13211",
  "fanout13212",
  "fanout13214",
  "fanout13259",
  "input11015",
  "input11080",
  "rebuffer11292",
  "rebuffer11344",
  "rebuffer11397",
  "rebuffer11484",
  "rebuffer11487",
  "rebuffer11514",
  "rebuffer11556",
  "rebuffer11557",
  "rebuffer11558",
  "rebuffer11561",
  "rebuffer2033",
  "rebuffer2077",
  "rebuffer2078",
  "rebuffer2079",
  "rebuffer2867",
  "rebuffer4096",
  "rebuffer4168",
  "rebuffer4402",
  "rebuffer4405",
  "rebuffer5219",
  "rebuffer5289",
  "rebuffer5668",
  "rebuffer5694",
  "rebuffer5706",
  "rebuffer5726",
  "rebuffer5763",
  "rebuffer5780",
  "rebuffer5980",
  "rebuffer5998",
  "rebuffer6049",
  "rebuffer6050",
  "rebuffer6052",
  "rebuffer6054",
  "rebuffer6056",
  "rebuffer6061",
  "rebuffer6064",
  "rebuffer6068",
  "rebuffer6073",
  "rebuffer6079",
  "rebuffer6080",
  "rebuffer6082",
  "rebuffer6086",
  "rebuffer6089",
  "rebuffer6091",
  "rebuffer6100",
  "rebuffer6110",
  "rebuffer6113",
  "rebuffer6115",
  "rebuffer6116",
  "rebuffer6120",
  "rebuffer6151",
  "rebuffer6154",
  "rebuffer6166",
  "rebuffer6168",
  "rebuffer6169",
  "rebuffer6184",
  "rebuffer6190",
  "rebuffer6191",
  "rebuffer6200",
  "rebuffer6201",
  "rebuffer6202",
  "rebuffer6285",
  "rebuffer6583",
  "rebuffer6590",
  "rebuffer6603",
  "rebuffer6783",
  "rebuffer6811",
  "rebuffer7248",
  "rebuffer7298",
  "rebuffer7300",
  "rebuffer7302",
  "rebuffer7303",
  "rebuffer7786",
  "rebuffer7789",
  "rebuffer7838",
  "rebuffer7951",
  "rebuffer8023",
  "rebuffer8063",
  "rebuffer8242",
  "rebuffer8249",
  "rebuffer8311",
  "rebuffer8319",
  "rebuffer8328",
  "rebuffer8336",
  "rebuffer8397",
  "rebuffer8408",
  "rebuffer8414",
  "u_dsc_queue.reserved[3]$_DFF_PP0_",
  "u_kbuf_reader0.rd_ptr_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader1.rd_ptr_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader2.fetch_slot_q[0]$_DFFE_PP0P_",
  # moved: cells that timing repair moved to shorten a late path, or that the legalizer shifted (23)
  "_27363_",
  "_27378_",
  "_27446_",
  "_27454_",
  "_27491_",
  "_27521_",
  "_27543_",
  "_27588_",
  "_28046_",
  "_30251_",
  "_38505_",
  "fanout13023",
  "hold12187",
  "rebuffer1603",
  "rebuffer1645",
  "rebuffer6681",
  "rebuffer679",
  "rebuffer7206",
  "rebuffer7329",
  "rebuffer850",
  "u_ident.din_q[235]$_DFFE_PP_",
  "u_ident.entry3[157]$_DFF_P_",
  "u_ident.entry3[184]$_DFF_P_",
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
