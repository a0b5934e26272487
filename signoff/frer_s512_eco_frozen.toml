# Written by flow/eco_frozen.py from the final DEFs of release 1.6 and the ECO.
# The early fetch ECO of the 512-stream derivative adds a Gray word count to each port front, its synchroniser and the early fetch to each key buffer reader, and a second set of word registers behind eight new clock gates to key_fetch, and evens out the core scan chains.

[frozen]
start = "build/s512/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the logic that the patched RTL dropped, adds its new logic and flops, and repairs timing; the cells below are those changes, by name"
except = [
  # removed: logic of release 1.6 that the patched RTL no longer uses (1759)
  "_20467_",
  "_20480_",
  "_20493_",
  "_20503_",
  "_20517_",
  "_20542_",
  "_20568_",
  "_20569_",
  "_20577_",
  "_20578_",
  "_20579_",
  "_20582_",
  "_20583_",
  "_20585_",
  "_20587_",
  "_20588_",
  "_20589_",
  "_20590_",
  "_20591_",
  "_20592_",
  "_20593_",
  "_20594_",
  "_20596_",
  "_20597_",
  "_20612_",
  "_20613_",
  "_20628_",
  "_20629_",
  "_20636_",
  "_20637_",
  "_20638_",
  "_20643_",
  "_20644_",
  "_20645_",
  "_20648_",
  "_20649_",
  "_20650_",
  "_20651_",
  "_20652_",
  "_20653_",
  "_20654_",
  "_20655_",
  "_20656_",
  "_20657_",
  "_20658_",
  "_20663_",
  "_20664_",
  "_20665_",
  "_20666_",
  "_20670_",
  "_20672_",
  "_20674_",
  "_20675_",
  "_20676_",
  "_20677_",
  "_20678_",
  "_20679_",
  "_20766_",
  "_20768_",
  "_20769_",
  "_20770_",
  "_20811_",
  "_20812_",
  "_20813_",
  "_20814_",
  "_20815_",
  "_20816_",
  "_20817_",
  "_20818_",
  "_20819_",
  "_20820_",
  "_20821_",
  "_21006_",
  "_24055_",
  "_24628_",
  "_24632_",
  "_24633_",
  "_24636_",
  "_24637_",
  "_24638_",
  "_24639_",
  "_24640_",
  "_24641_",
  "_24642_",
  "_24643_",
  "_24644_",
  "_24645_",
  "_24648_",
  "_24649_",
  "_24650_",
  "_24653_",
  "_24654_",
  "_24655_",
  "_24658_",
  "_24659_",
  "_24661_",
  "_24666_",
  "_24667_",
  "_24668_",
  "_24669_",
  "_24670_",
  "_24671_",
  "_24672_",
  "_24673_",
  "_24674_",
  "_24675_",
  "_24676_",
  "_24677_",
  "_24678_",
  "_24679_",
  "_24680_",
  "_24681_",
  "_24682_",
  "_24684_",
  "_24685_",
  "_24686_",
  "_24687_",
  "_24688_",
  "_24690_",
  "_24692_",
  "_24693_",
  "_24694_",
  "_24695_",
  "_24696_",
  "_24697_",
  "_24698_",
  "_24699_",
  "_24700_",
  "_24702_",
  "_24703_",
  "_24704_",
  "_24705_",
  "_24707_",
  "_24709_",
  "_24710_",
  "_24712_",
  "_24713_",
  "_24714_",
  "_24715_",
  "_24716_",
  "_24717_",
  "_24718_",
  "_24719_",
  "_24720_",
  "_24721_",
  "_24722_",
  "_24725_",
  "_24726_",
  "_24727_",
  "_24730_",
  "_24731_",
  "_24732_",
  "_24733_",
  "_24734_",
  "_24735_",
  "_24736_",
  "_24738_",
  "_24740_",
  "_24741_",
  "_24742_",
  "_24743_",
  "_24744_",
  "_24745_",
  "_24746_",
  "_24748_",
  "_24749_",
  "_24750_",
  "_24751_",
  "_24753_",
  "_24755_",
  "_24756_",
  "_24768_",
  "_24769_",
  "_24770_",
  "_24771_",
  "_24772_",
  "_24773_",
  "_24774_",
  "_24775_",
  "_24776_",
  "_24777_",
  "_24778_",
  "_24779_",
  "_24780_",
  "_24781_",
  "_24782_",
  "_24783_",
  "_24784_",
  "_24785_",
  "_24786_",
  "_24787_",
  "_24788_",
  "_24789_",
  "_24790_",
  "_24791_",
  "_24792_",
  "_24793_",
  "_24794_",
  "_24795_",
  "_24796_",
  "_24797_",
  "_24798_",
  "_24955_",
  "_24988_",
  "_24989_",
  "_25004_",
  "_25005_",
  "_25013_",
  "_25014_",
  "_25015_",
  "_25016_",
  "_25025_",
  "_25026_",
  "_25047_",
  "_25048_",
  "_25058_",
  "_25059_",
  "_25060_",
  "_25061_",
  "_25062_",
  "_25069_",
  "_25070_",
  "_25075_",
  "_25076_",
  "_25081_",
  "_25082_",
  "_25083_",
  "_25084_",
  "_25104_",
  "_25105_",
  "_25116_",
  "_25117_",
  "_25122_",
  "_25123_",
  "_25124_",
  "_25125_",
  "_25126_",
  "_25127_",
  "_25132_",
  "_25134_",
  "_25143_",
  "_25144_",
  "_25154_",
  "_25155_",
  "_25156_",
  "_25157_",
  "_25161_",
  "_25162_",
  "_25170_",
  "_25171_",
  "_25178_",
  "_25179_",
  "_25180_",
  "_25181_",
  "_25182_",
  "_25187_",
  "_25188_",
  "_25193_",
  "_25194_",
  "_25198_",
  "_25199_",
  "_25202_",
  "_25203_",
  "_25204_",
  "_25205_",
  "_25211_",
  "_25212_",
  "_25228_",
  "_25229_",
  "_25230_",
  "_25233_",
  "_25234_",
  "_25238_",
  "_25239_",
  "_25244_",
  "_25245_",
  "_25246_",
  "_25247_",
  "_25248_",
  "_25249_",
  "_25250_",
  "_25251_",
  "_25252_",
  "_25253_",
  "_25254_",
  "_25255_",
  "_25256_",
  "_25257_",
  "_25258_",
  "_25261_",
  "_25262_",
  "_25265_",
  "_25266_",
  "_25273_",
  "_25274_",
  "_25278_",
  "_25279_",
  "_25280_",
  "_25281_",
  "_25283_",
  "_25286_",
  "_25294_",
  "_25295_",
  "_25299_",
  "_25300_",
  "_25301_",
  "_25302_",
  "_25303_",
  "_25306_",
  "_25307_",
  "_25309_",
  "_25312_",
  "_25316_",
  "_25317_",
  "_25318_",
  "_25319_",
  "_25323_",
  "_25324_",
  "_25325_",
  "_25328_",
  "_25334_",
  "_25335_",
  "_25336_",
  "_25337_",
  "_25338_",
  "_25339_",
  "_25348_",
  "_25349_",
  "_25352_",
  "_25353_",
  "_25356_",
  "_25357_",
  "_25358_",
  "_25359_",
  "_25362_",
  "_25363_",
  "_25367_",
  "_25368_",
  "_25371_",
  "_25372_",
  "_25373_",
  "_25374_",
  "_25375_",
  "_25381_",
  "_25382_",
  "_25384_",
  "_25385_",
  "_25388_",
  "_25389_",
  "_25392_",
  "_25393_",
  "_25394_",
  "_25395_",
  "_25401_",
  "_25402_",
  "_25409_",
  "_25410_",
  "_25411_",
  "_25416_",
  "_25417_",
  "_25420_",
  "_25421_",
  "_25425_",
  "_25426_",
  "_25427_",
  "_25428_",
  "_25429_",
  "_25430_",
  "_25431_",
  "_25432_",
  "_25433_",
  "_25434_",
  "_25436_",
  "_25437_",
  "_25440_",
  "_25441_",
  "_25444_",
  "_25445_",
  "_25451_",
  "_25452_",
  "_25453_",
  "_25454_",
  "_25457_",
  "_25458_",
  "_25461_",
  "_25462_",
  "_25465_",
  "_25466_",
  "_25467_",
  "_25468_",
  "_25469_",
  "_25472_",
  "_25473_",
  "_25476_",
  "_25479_",
  "_25482_",
  "_25483_",
  "_25484_",
  "_25485_",
  "_25488_",
  "_25489_",
  "_25492_",
  "_25493_",
  "_25498_",
  "_25499_",
  "_25500_",
  "_25501_",
  "_25502_",
  "_25503_",
  "_25504_",
  "_25507_",
  "_25508_",
  "_25511_",
  "_25512_",
  "_25515_",
  "_25516_",
  "_25517_",
  "_25518_",
  "_25523_",
  "_25524_",
  "_25527_",
  "_25528_",
  "_25533_",
  "_25534_",
  "_25535_",
  "_25536_",
  "_25537_",
  "_25540_",
  "_25541_",
  "_25542_",
  "_25543_",
  "_25546_",
  "_25547_",
  "_25550_",
  "_25551_",
  "_25552_",
  "_25553_",
  "_25554_",
  "_25557_",
  "_25558_",
  "_25561_",
  "_25562_",
  "_25563_",
  "_25566_",
  "_25567_",
  "_25570_",
  "_25571_",
  "_25574_",
  "_25575_",
  "_25576_",
  "_25577_",
  "_25578_",
  "_25579_",
  "_25580_",
  "_25581_",
  "_25584_",
  "_25585_",
  "_25586_",
  "_25589_",
  "_25590_",
  "_25593_",
  "_25594_",
  "_25595_",
  "_25596_",
  "_25599_",
  "_25600_",
  "_25603_",
  "_25604_",
  "_25607_",
  "_25608_",
  "_25609_",
  "_25610_",
  "_25611_",
  "_25612_",
  "_25613_",
  "_25614_",
  "_25615_",
  "_25617_",
  "_25619_",
  "_25621_",
  "_25624_",
  "_25625_",
  "_25628_",
  "_25629_",
  "_25630_",
  "_25631_",
  "_25634_",
  "_25635_",
  "_25638_",
  "_25639_",
  "_25642_",
  "_25643_",
  "_25644_",
  "_25645_",
  "_25646_",
  "_25648_",
  "_25650_",
  "_25653_",
  "_25654_",
  "_25657_",
  "_25658_",
  "_25659_",
  "_25660_",
  "_25663_",
  "_25664_",
  "_25667_",
  "_25668_",
  "_25671_",
  "_25672_",
  "_25673_",
  "_25674_",
  "_25675_",
  "_25676_",
  "_25679_",
  "_25680_",
  "_25683_",
  "_25684_",
  "_25687_",
  "_25688_",
  "_25689_",
  "_25690_",
  "_25693_",
  "_25694_",
  "_25697_",
  "_25698_",
  "_25701_",
  "_25702_",
  "_25703_",
  "_25704_",
  "_25705_",
  "_25708_",
  "_25709_",
  "_25710_",
  "_25711_",
  "_25714_",
  "_25715_",
  "_25718_",
  "_25719_",
  "_25720_",
  "_25721_",
  "_25724_",
  "_25725_",
  "_25728_",
  "_25729_",
  "_25730_",
  "_25733_",
  "_25734_",
  "_25737_",
  "_25738_",
  "_25741_",
  "_25742_",
  "_25743_",
  "_25744_",
  "_25745_",
  "_25746_",
  "_25747_",
  "_25748_",
  "_25749_",
  "_25750_",
  "_25751_",
  "_25752_",
  "_25755_",
  "_25756_",
  "_25759_",
  "_25762_",
  "_25763_",
  "_25764_",
  "_25765_",
  "_25766_",
  "_25769_",
  "_25770_",
  "_25773_",
  "_25774_",
  "_25777_",
  "_25778_",
  "_25781_",
  "_25782_",
  "_25785_",
  "_25786_",
  "_25787_",
  "_25788_",
  "_25789_",
  "_25790_",
  "_25791_",
  "_25794_",
  "_25795_",
  "_25798_",
  "_25799_",
  "_25802_",
  "_25803_",
  "_25804_",
  "_25805_",
  "_25808_",
  "_25809_",
  "_25812_",
  "_25813_",
  "_25816_",
  "_25817_",
  "_25818_",
  "_25819_",
  "_25821_",
  "_25822_",
  "_25823_",
  "_25824_",
  "_25825_",
  "_25834_",
  "_25835_",
  "_25836_",
  "_25837_",
  "_25838_",
  "_25840_",
  "_25842_",
  "_25843_",
  "_25844_",
  "_25845_",
  "_25846_",
  "_25847_",
  "_25850_",
  "_25851_",
  "_25854_",
  "_25855_",
  "_25858_",
  "_25859_",
  "_25860_",
  "_25861_",
  "_25864_",
  "_25865_",
  "_25868_",
  "_25870_",
  "_25873_",
  "_25874_",
  "_25875_",
  "_25876_",
  "_25877_",
  "_25880_",
  "_25881_",
  "_25882_",
  "_25883_",
  "_25886_",
  "_25887_",
  "_25890_",
  "_25891_",
  "_25892_",
  "_25893_",
  "_25895_",
  "_25897_",
  "_25900_",
  "_25901_",
  "_25902_",
  "_25905_",
  "_25906_",
  "_25909_",
  "_25910_",
  "_25913_",
  "_25914_",
  "_25915_",
  "_25916_",
  "_25917_",
  "_25918_",
  "_25919_",
  "_25920_",
  "_25921_",
  "_25922_",
  "_25923_",
  "_25924_",
  "_25927_",
  "_25928_",
  "_25931_",
  "_25932_",
  "_25935_",
  "_25936_",
  "_25937_",
  "_25938_",
  "_25941_",
  "_25942_",
  "_25945_",
  "_25946_",
  "_25949_",
  "_25950_",
  "_25951_",
  "_25952_",
  "_25953_",
  "_25954_",
  "_25957_",
  "_25958_",
  "_25960_",
  "_25962_",
  "_25965_",
  "_25966_",
  "_25967_",
  "_25968_",
  "_25971_",
  "_25972_",
  "_25975_",
  "_25976_",
  "_25979_",
  "_25980_",
  "_25981_",
  "_25982_",
  "_25983_",
  "_25986_",
  "_25987_",
  "_25988_",
  "_25989_",
  "_25992_",
  "_25993_",
  "_25996_",
  "_25997_",
  "_25998_",
  "_25999_",
  "_26002_",
  "_26003_",
  "_26006_",
  "_26007_",
  "_26008_",
  "_26011_",
  "_26012_",
  "_26015_",
  "_26016_",
  "_26019_",
  "_26020_",
  "_26021_",
  "_26022_",
  "_26023_",
  "_26024_",
  "_26025_",
  "_26026_",
  "_26027_",
  "_26028_",
  "_26029_",
  "_26030_",
  "_26033_",
  "_26034_",
  "_26037_",
  "_26038_",
  "_26041_",
  "_26042_",
  "_26043_",
  "_26044_",
  "_26047_",
  "_26048_",
  "_26051_",
  "_26052_",
  "_26054_",
  "_26056_",
  "_26057_",
  "_26058_",
  "_26059_",
  "_26060_",
  "_26062_",
  "_26064_",
  "_26067_",
  "_26068_",
  "_26071_",
  "_26072_",
  "_26073_",
  "_26074_",
  "_26077_",
  "_26078_",
  "_26081_",
  "_26082_",
  "_26085_",
  "_26086_",
  "_26087_",
  "_26088_",
  "_26089_",
  "_26090_",
  "_26093_",
  "_26094_",
  "_26097_",
  "_26098_",
  "_26101_",
  "_26102_",
  "_26103_",
  "_26104_",
  "_26107_",
  "_26108_",
  "_26111_",
  "_26112_",
  "_26115_",
  "_26116_",
  "_26117_",
  "_26118_",
  "_26119_",
  "_26122_",
  "_26123_",
  "_26124_",
  "_26125_",
  "_26128_",
  "_26129_",
  "_26132_",
  "_26133_",
  "_26134_",
  "_26135_",
  "_26138_",
  "_26139_",
  "_26142_",
  "_26143_",
  "_26144_",
  "_26145_",
  "_26148_",
  "_26149_",
  "_26152_",
  "_26153_",
  "_26154_",
  "_26158_",
  "_26159_",
  "_26160_",
  "_26161_",
  "_26162_",
  "_26163_",
  "_26164_",
  "_26165_",
  "_26166_",
  "_26167_",
  "_26168_",
  "_26171_",
  "_26172_",
  "_26175_",
  "_26176_",
  "_26178_",
  "_26180_",
  "_26181_",
  "_26182_",
  "_26185_",
  "_26186_",
  "_26189_",
  "_26190_",
  "_26193_",
  "_26194_",
  "_26195_",
  "_26196_",
  "_26197_",
  "_26200_",
  "_26201_",
  "_26204_",
  "_26205_",
  "_26207_",
  "_26209_",
  "_26210_",
  "_26211_",
  "_26214_",
  "_26215_",
  "_26218_",
  "_26219_",
  "_26223_",
  "_26224_",
  "_26225_",
  "_26226_",
  "_26227_",
  "_26228_",
  "_26231_",
  "_26232_",
  "_26235_",
  "_26236_",
  "_26239_",
  "_26240_",
  "_26241_",
  "_26242_",
  "_26245_",
  "_26246_",
  "_26249_",
  "_26250_",
  "_26255_",
  "_26256_",
  "_26257_",
  "_26258_",
  "_26259_",
  "_26262_",
  "_26263_",
  "_26264_",
  "_26265_",
  "_26268_",
  "_26269_",
  "_26272_",
  "_26273_",
  "_26274_",
  "_26275_",
  "_26278_",
  "_26279_",
  "_26282_",
  "_26283_",
  "_26284_",
  "_26287_",
  "_26288_",
  "_26291_",
  "_26292_",
  "_26293_",
  "_26294_",
  "_26297_",
  "_26298_",
  "_26301_",
  "_26302_",
  "_26303_",
  "_26304_",
  "_26305_",
  "_26306_",
  "_26307_",
  "_26308_",
  "_26309_",
  "_26310_",
  "_26311_",
  "_26312_",
  "_26313_",
  "_26314_",
  "_26315_",
  "_26316_",
  "_26317_",
  "_26320_",
  "_26321_",
  "_26324_",
  "_26325_",
  "_26328_",
  "_26329_",
  "_26330_",
  "_26331_",
  "_26332_",
  "_26335_",
  "_26338_",
  "_26339_",
  "_26342_",
  "_26343_",
  "_26344_",
  "_26345_",
  "_26346_",
  "_26349_",
  "_26350_",
  "_26352_",
  "_26353_",
  "_26356_",
  "_26357_",
  "_26358_",
  "_26359_",
  "_26362_",
  "_26363_",
  "_26366_",
  "_26367_",
  "_26369_",
  "_26371_",
  "_26372_",
  "_26373_",
  "_26374_",
  "_26375_",
  "_26378_",
  "_26379_",
  "_26382_",
  "_26383_",
  "_26384_",
  "_26387_",
  "_26388_",
  "_26391_",
  "_26392_",
  "_26393_",
  "_26394_",
  "_26395_",
  "_26398_",
  "_26399_",
  "_26402_",
  "_26403_",
  "_26406_",
  "_26407_",
  "_26408_",
  "_26409_",
  "_26412_",
  "_26413_",
  "_26416_",
  "_26417_",
  "_26420_",
  "_26421_",
  "_26422_",
  "_26423_",
  "_26424_",
  "_26425_",
  "_26427_",
  "_26428_",
  "_26429_",
  "_26430_",
  "_26454_",
  "_26455_",
  "_26456_",
  "_26457_",
  "_26458_",
  "_26459_",
  "_26460_",
  "_26461_",
  "_26462_",
  "_26464_",
  "_26465_",
  "_26466_",
  "_26467_",
  "_26468_",
  "_26469_",
  "_26470_",
  "_26471_",
  "_26472_",
  "_26475_",
  "_26476_",
  "_26477_",
  "_26478_",
  "_26480_",
  "_26481_",
  "_26482_",
  "_26483_",
  "_26484_",
  "_26485_",
  "_26709_",
  "_26710_",
  "_26711_",
  "_26712_",
  "_26713_",
  "_26714_",
  "_26715_",
  "_26716_",
  "_26717_",
  "_26718_",
  "_26719_",
  "_26721_",
  "_26722_",
  "_26723_",
  "_26724_",
  "_26725_",
  "_26728_",
  "_26729_",
  "_26730_",
  "_26731_",
  "_26732_",
  "_26733_",
  "_26735_",
  "_26736_",
  "_26737_",
  "_26738_",
  "_26966_",
  "_26967_",
  "_26969_",
  "_26971_",
  "_26972_",
  "_26973_",
  "_26974_",
  "_26975_",
  "_26976_",
  "_26977_",
  "_26979_",
  "_26980_",
  "_26982_",
  "_26983_",
  "_26984_",
  "_26985_",
  "_26986_",
  "_26987_",
  "_26988_",
  "_26989_",
  "_26991_",
  "_27211_",
  "_27212_",
  "_27213_",
  "_27214_",
  "_27215_",
  "_27216_",
  "_27217_",
  "_27218_",
  "_27219_",
  "_27220_",
  "_27221_",
  "_27222_",
  "_27223_",
  "_27224_",
  "_27225_",
  "_27226_",
  "_27227_",
  "_27228_",
  "_27229_",
  "_27230_",
  "_27449_",
  "_27450_",
  "_27451_",
  "_27452_",
  "_27453_",
  "_27454_",
  "_27455_",
  "_27456_",
  "_27457_",
  "_27458_",
  "_27459_",
  "_27460_",
  "_27461_",
  "_27462_",
  "_27463_",
  "_27464_",
  "_27465_",
  "_27466_",
  "_27467_",
  "_27468_",
  "_27469_",
  "_27470_",
  "_27471_",
  "_27472_",
  "_27473_",
  "_27474_",
  "_27475_",
  "_27476_",
  "_27477_",
  "_27478_",
  "_27479_",
  "_27480_",
  "_27481_",
  "_27482_",
  "_27483_",
  "_27484_",
  "_27485_",
  "_27486_",
  "_27487_",
  "_27488_",
  "_27489_",
  "_27490_",
  "_27491_",
  "_27492_",
  "_27493_",
  "_27494_",
  "_27495_",
  "_27496_",
  "_27497_",
  "_27498_",
  "_27499_",
  "_27500_",
  "_27501_",
  "_27502_",
  "_27503_",
  "_27504_",
  "_27505_",
  "_27506_",
  "_27507_",
  "_27508_",
  "_27509_",
  "_27510_",
  "_27511_",
  "_27512_",
  "_27513_",
  "_27514_",
  "_27515_",
  "_27516_",
  "_27517_",
  "_27518_",
  "_27519_",
  "_27520_",
  "_27521_",
  "_27522_",
  "_27523_",
  "_27524_",
  "_27525_",
  "_27526_",
  "_27527_",
  "_27528_",
  "_27529_",
  "_27530_",
  "_27531_",
  "_27532_",
  "_27533_",
  "_27534_",
  "_27535_",
  "_27536_",
  "_27537_",
  "_27538_",
  "_27539_",
  "_27540_",
  "_28032_",
  "_28033_",
  "_28034_",
  "_28035_",
  "_28037_",
  "_28038_",
  "_28039_",
  "_28042_",
  "_28043_",
  "_28045_",
  "_28046_",
  "_28051_",
  "_28052_",
  "_28055_",
  "_28056_",
  "_28821_",
  "_28822_",
  "_28823_",
  "_28824_",
  "_28825_",
  "_28829_",
  "_28830_",
  "_28832_",
  "_28834_",
  "_28835_",
  "_28839_",
  "_28840_",
  "_28843_",
  "_28844_",
  "_29592_",
  "_29593_",
  "_29594_",
  "_29595_",
  "_29596_",
  "_29597_",
  "_29598_",
  "_29599_",
  "_29600_",
  "_29601_",
  "_29602_",
  "_29604_",
  "_29605_",
  "_29607_",
  "_29608_",
  "_29609_",
  "_29613_",
  "_29614_",
  "_29616_",
  "_29617_",
  "_30361_",
  "_30362_",
  "_30363_",
  "_30364_",
  "_30365_",
  "_30366_",
  "_30367_",
  "_30368_",
  "_30369_",
  "_30371_",
  "_30372_",
  "_30373_",
  "_30374_",
  "_30375_",
  "_30376_",
  "_30379_",
  "_30380_",
  "_30383_",
  "_30384_",
  "_30389_",
  "_30390_",
  "_30391_",
  "_30392_",
  "_30393_",
  "_31122_",
  "_31123_",
  "_31124_",
  "_31125_",
  "_31126_",
  "_31127_",
  "_31128_",
  "_31129_",
  "_31130_",
  "_31131_",
  "_31132_",
  "_31133_",
  "_31134_",
  "_31135_",
  "_31195_",
  "_31196_",
  "_31197_",
  "_31198_",
  "_31199_",
  "_31200_",
  "_31201_",
  "_31202_",
  "_31203_",
  "_31204_",
  "_31205_",
  "_31252_",
  "_31253_",
  "_31254_",
  "_31255_",
  "_31256_",
  "_31257_",
  "_31258_",
  "_31259_",
  "_31260_",
  "_31315_",
  "_31316_",
  "_31317_",
  "_31318_",
  "_31319_",
  "_31320_",
  "_31321_",
  "_31322_",
  "_31323_",
  "_31811_",
  "_31812_",
  "_31813_",
  "_31814_",
  "_31826_",
  "_31827_",
  "_31828_",
  "_31829_",
  "_31830_",
  "_31831_",
  "_31838_",
  "_31842_",
  "_31844_",
  "_32140_",
  "_32141_",
  "_32143_",
  "_32144_",
  "_32147_",
  "_32148_",
  "_32152_",
  "_32153_",
  "_32157_",
  "_32158_",
  "_32161_",
  "_32162_",
  "_32170_",
  "_32171_",
  "_32172_",
  "_32173_",
  "_32174_",
  "_32177_",
  "_32178_",
  "_32182_",
  "_32183_",
  "_32187_",
  "_32188_",
  "_32189_",
  "_32190_",
  "_32195_",
  "_32196_",
  "_32199_",
  "_32200_",
  "_32202_",
  "_32203_",
  "_32207_",
  "_32208_",
  "_32212_",
  "_32213_",
  "_32216_",
  "_32217_",
  "_32224_",
  "_32225_",
  "_32226_",
  "_32227_",
  "_32228_",
  "_32231_",
  "_32232_",
  "_32236_",
  "_32237_",
  "_32242_",
  "_32243_",
  "_32244_",
  "_32245_",
  "_32246_",
  "_32252_",
  "_32253_",
  "_32255_",
  "_32256_",
  "_32259_",
  "_32260_",
  "_32261_",
  "_32265_",
  "_32266_",
  "_32270_",
  "_32271_",
  "_32274_",
  "_32275_",
  "_32283_",
  "_32284_",
  "_32285_",
  "_32286_",
  "_32289_",
  "_32290_",
  "_32294_",
  "_32295_",
  "_32299_",
  "_32300_",
  "_32301_",
  "_32302_",
  "_32308_",
  "_32310_",
  "_32311_",
  "_32314_",
  "_32315_",
  "_32319_",
  "_32320_",
  "_32324_",
  "_32325_",
  "_32328_",
  "_32329_",
  "_32331_",
  "_32332_",
  "_32333_",
  "_32334_",
  "_32335_",
  "_32338_",
  "_32339_",
  "_32342_",
  "_32343_",
  "_32346_",
  "_32347_",
  "_32348_",
  "_32543_",
  "_32544_",
  "_32547_",
  "_32550_",
  "_32553_",
  "_32651_",
  "_32652_",
  "_32653_",
  "_32654_",
  "_32655_",
  "_32656_",
  "_32657_",
  "_32658_",
  "_32659_",
  "_32660_",
  "_32661_",
  "_32662_",
  "_32663_",
  "_32664_",
  "_32665_",
  "_32666_",
  "_32667_",
  "_32668_",
  "_32669_",
  "_32670_",
  "_32671_",
  "_37053_",
  "_37054_",
  "_37055_",
  "_37056_",
  "_37057_",
  "_37058_",
  "_37059_",
  "_37060_",
  "_37061_",
  "_37062_",
  "_37063_",
  "_37064_",
  "_37065_",
  "_37066_",
  "_37067_",
  "_37068_",
  "_37069_",
  "_37079_",
  "_37080_",
  "_37090_",
  "_37091_",
  "_37102_",
  "_37103_",
  "_37112_",
  "_37113_",
  "_37116_",
  "_37117_",
  "_37118_",
  "_37119_",
  "_37120_",
  "_37121_",
  "_37122_",
  "_37123_",
  "_37124_",
  "_37125_",
  "_37126_",
  "_37127_",
  "_37128_",
  "_37129_",
  "_37130_",
  "_37131_",
  "_37132_",
  "_37133_",
  "_37134_",
  "_37173_",
  "_37325_",
  "_37326_",
  "_37327_",
  "_37328_",
  "fanout13977",
  "fanout13988",
  "fanout14144",
  "fanout14316",
  "fanout14319",
  "fanout14603",
  "fanout14604",
  "fanout15997",
  "fanout16024",
  "fanout16078",
  "fanout16079",
  "fanout16153",
  "fanout16191",
  "fanout16264",
  "fanout16298",
  "fanout16315",
  "fanout16316",
  "fanout16317",
  "fanout16344",
  "hold17247",
  "load_slew14569",
  "load_slew14574",
  "load_slew14575",
  "rebuffer10801",
  "rebuffer10804",
  "rebuffer10805",
  "rebuffer10806",
  "rebuffer10807",
  "rebuffer10808",
  "rebuffer10810",
  "rebuffer10864",
  "rebuffer10867",
  "rebuffer10868",
  "rebuffer10869",
  "rebuffer10890",
  "rebuffer10891",
  "rebuffer10895",
  "rebuffer10896",
  "rebuffer10899",
  "rebuffer10900",
  "rebuffer10969",
  "rebuffer11124",
  "rebuffer11150",
  "rebuffer11151",
  "rebuffer11152",
  "rebuffer11154",
  "rebuffer11173",
  "rebuffer11174",
  "rebuffer11175",
  "rebuffer11176",
  "rebuffer11274",
  "rebuffer11275",
  "rebuffer14712",
  "rebuffer14721",
  "rebuffer14722",
  "rebuffer14723",
  "rebuffer14724",
  "rebuffer14742",
  "rebuffer14743",
  "rebuffer14857",
  "rebuffer14872",
  "rebuffer14873",
  "rebuffer14874",
  "rebuffer14875",
  "rebuffer14877",
  "rebuffer14878",
  "rebuffer14879",
  "rebuffer14881",
  "rebuffer14882",
  "rebuffer14883",
  "rebuffer14884",
  "rebuffer14888",
  "rebuffer14892",
  "rebuffer14893",
  "rebuffer1685",
  "rebuffer1698",
  "rebuffer1701",
  "rebuffer1705",
  "rebuffer1717",
  "rebuffer1723",
  "rebuffer1724",
  "rebuffer1740",
  "rebuffer1751",
  "rebuffer1752",
  "rebuffer1766",
  "rebuffer1771",
  "rebuffer1774",
  "rebuffer1775",
  "rebuffer1776",
  "rebuffer1777",
  "rebuffer1778",
  "rebuffer1779",
  "rebuffer1780",
  "rebuffer1783",
  "rebuffer1786",
  "rebuffer1788",
  "rebuffer1789",
  "rebuffer1790",
  "rebuffer1791",
  "rebuffer1795",
  "rebuffer3370",
  "rebuffer3371",
  "rebuffer3373",
  "rebuffer3379",
  "rebuffer3489",
  "rebuffer3490",
  "rebuffer3644",
  "rebuffer3650",
  "rebuffer3656",
  "rebuffer3660",
  "rebuffer3661",
  "rebuffer3667",
  "rebuffer3670",
  "rebuffer3720",
  "rebuffer3722",
  "rebuffer3723",
  "rebuffer3728",
  "rebuffer3733",
  "rebuffer3744",
  "rebuffer3750",
  "rebuffer3751",
  "rebuffer3754",
  "rebuffer3757",
  "rebuffer3760",
  "rebuffer3764",
  "rebuffer3767",
  "rebuffer3771",
  "rebuffer3774",
  "rebuffer3778",
  "rebuffer4283",
  "rebuffer4284",
  "rebuffer4444",
  "rebuffer4476",
  "rebuffer4478",
  "rebuffer4479",
  "rebuffer4481",
  "rebuffer4482",
  "rebuffer4483",
  "rebuffer4484",
  "rebuffer4485",
  "rebuffer4487",
  "rebuffer4493",
  "rebuffer4495",
  "rebuffer4496",
  "rebuffer4497",
  "rebuffer7542",
  "rebuffer7544",
  "rebuffer7545",
  "rebuffer7546",
  "rebuffer7547",
  "rebuffer7548",
  "rebuffer7549",
  "rebuffer7550",
  "rebuffer7551",
  "rebuffer7552",
  "rebuffer7553",
  "rebuffer7554",
  "rebuffer7555",
  "rebuffer7556",
  "rebuffer7557",
  "rebuffer7558",
  "rebuffer7559",
  "rebuffer7560",
  "rebuffer7561",
  "rebuffer7562",
  "rebuffer7563",
  "rebuffer7564",
  "rebuffer7565",
  "rebuffer7566",
  "rebuffer7567",
  "rebuffer7568",
  "rebuffer7569",
  "rebuffer7570",
  "rebuffer7571",
  "rebuffer7572",
  "rebuffer7573",
  "rebuffer7574",
  "rebuffer7575",
  "rebuffer7576",
  "rebuffer7577",
  "rebuffer7578",
  "rebuffer7579",
  "rebuffer7580",
  "rebuffer7581",
  "rebuffer7582",
  "rebuffer7583",
  "rebuffer7584",
  "rebuffer7585",
  "rebuffer7586",
  "rebuffer7588",
  "rebuffer7589",
  "rebuffer7590",
  "rebuffer7591",
  "rebuffer7592",
  "rebuffer7593",
  "rebuffer7594",
  "rebuffer7595",
  "rebuffer7596",
  "rebuffer7597",
  "rebuffer7598",
  "rebuffer7606",
  "rebuffer7608",
  "rebuffer8454",
  "rebuffer8455",
  "rebuffer8456",
  "rebuffer8457",
  "rebuffer8458",
  "rebuffer8481",
  "rebuffer8482",
  "rebuffer8484",
  "rebuffer8485",
  "rebuffer8486",
  "rebuffer8487",
  "rebuffer8488",
  "rebuffer8489",
  "rebuffer8491",
  "rebuffer8510",
  "rebuffer8512",
  "rebuffer8513",
  "rebuffer8515",
  "rebuffer8516",
  "rebuffer8537",
  "rebuffer8539",
  "rebuffer8540",
  "rebuffer8541",
  "rebuffer8542",
  "rebuffer8544",
  "rebuffer8545",
  "rebuffer8551",
  "rebuffer8552",
  "rebuffer8602",
  "rebuffer8721",
  "rebuffer8739",
  "rebuffer8962",
  "rebuffer8963",
  "rebuffer8964",
  "rebuffer8966",
  "rebuffer9083",
  "rebuffer9130",
  "rebuffer9138",
  "rebuffer9141",
  "rebuffer9403",
  "rebuffer9407",
  "rebuffer9414",
  "rebuffer9471",
  "rebuffer9489",
  "rebuffer9491",
  "rebuffer9493",
  "rebuffer9494",
  "rebuffer9551",
  "rebuffer9558",
  "rebuffer9560",
  "rebuffer9583",
  "rebuffer9603",
  "rebuffer9606",
  "rebuffer9607",
  "rebuffer9608",
  "rebuffer9612",
  "rebuffer9875",
  "rebuffer9895",
  "rebuffer9896",
  "rebuffer9929",
  "rebuffer9930",
  "remap14999",
  "remap15004",
  "remap15005",
  "remap15006",
  "remap15007",
  "remap15008",
  "remap15009",
  "remap15010",
  "remap15011",
  "remap15012",
  "remap15013",
  "remap15034",
  "remap15035",
  "remap15039",
  "remap15040",
  "remap15041",
  "remap15045",
  "remap15048",
  "remap15054",
  "remap15167",
  "remap15170",
  "remap15172",
  "remap15173",
  "remap15177",
  "remap15178",
  "remap15179",
  "remap15188",
  "remap15189",
  "remap15190",
  # resized: cells that timing repair gave another size, which moved them (18)
  "_19311_",
  "_19314_",
  "_19396_",
  "_20512_",
  "_20516_",
  "_20530_",
  "_20540_",
  "_20556_",
  "_20599_",
  "_20602_",
  "_20609_",
  "_24994_",
  "fanout15926",
  "rebuffer9574",
  "rebuffer9911",
  "remap14972",
  "u_ident.addr_q[8]$_DFFE_PP_",
  "u_ident.hash_b_q[3]$_DFFE_PP_",
  # moved: cells that timing repair moved to shorten a late path, or that the legalizer shifted (5)
  "rebuffer11138",
  "rebuffer9351",
  "rebuffer9355",
  "tie_share_391",
  "tie_share_393",
  # added flops: registers that the patched RTL adds, each a new sink of its clock tree (383)
  "u_kbuf_reader0.count_last[0]$_DFF_PP0_",
  "u_kbuf_reader0.count_last[1]$_DFF_PP0_",
  "u_kbuf_reader0.count_last[2]$_DFF_PP0_",
  "u_kbuf_reader0.count_last[3]$_DFF_PP0_",
  "u_kbuf_reader0.count_start[0]$_DFFE_PP0P_",
  "u_kbuf_reader0.count_start[1]$_DFFE_PP0P_",
  "u_kbuf_reader0.count_start[2]$_DFFE_PP0P_",
  "u_kbuf_reader0.count_start[3]$_DFFE_PP0P_",
  "u_kbuf_reader0.early_q$_DFFE_PP0P_",
  "u_kbuf_reader0.g_count_sync[0].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[0].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[1].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[1].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[2].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[2].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[3].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader0.g_count_sync[3].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader0.given_up$_DFFE_PP0P_",
  "u_kbuf_reader0.men_early$_DFF_PP0_",
  "u_kbuf_reader0.next_word[0]$_DFFE_PP0P_",
  "u_kbuf_reader0.next_word[1]$_DFFE_PP0P_",
  "u_kbuf_reader0.next_word[2]$_DFFE_PP0P_",
  "u_kbuf_reader0.read_early$_DFF_PP0_",
  "u_kbuf_reader0.stall[0]$_DFFE_PP0P_",
  "u_kbuf_reader0.stall[1]$_DFFE_PP0P_",
  "u_kbuf_reader0.word_early$_DFF_PP0_",
  "u_kbuf_reader1.count_last[0]$_DFF_PP0_",
  "u_kbuf_reader1.count_last[1]$_DFF_PP0_",
  "u_kbuf_reader1.count_last[2]$_DFF_PP0_",
  "u_kbuf_reader1.count_last[3]$_DFF_PP0_",
  "u_kbuf_reader1.count_start[0]$_DFFE_PP0P_",
  "u_kbuf_reader1.count_start[1]$_DFFE_PP0P_",
  "u_kbuf_reader1.count_start[2]$_DFFE_PP0P_",
  "u_kbuf_reader1.count_start[3]$_DFFE_PP0P_",
  "u_kbuf_reader1.early_q$_DFFE_PP0P_",
  "u_kbuf_reader1.g_count_sync[0].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[0].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[1].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[1].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[2].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[2].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[3].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader1.g_count_sync[3].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader1.given_up$_DFFE_PP0P_",
  "u_kbuf_reader1.men_early$_DFF_PP0_",
  "u_kbuf_reader1.next_word[0]$_DFFE_PP0P_",
  "u_kbuf_reader1.next_word[1]$_DFFE_PP0P_",
  "u_kbuf_reader1.next_word[2]$_DFFE_PP0P_",
  "u_kbuf_reader1.read_early$_DFF_PP0_",
  "u_kbuf_reader1.stall[0]$_DFFE_PP0P_",
  "u_kbuf_reader1.stall[1]$_DFFE_PP0P_",
  "u_kbuf_reader1.word_early$_DFF_PP0_",
  "u_kbuf_reader2.count_last[0]$_DFF_PP0_",
  "u_kbuf_reader2.count_last[1]$_DFF_PP0_",
  "u_kbuf_reader2.count_last[2]$_DFF_PP0_",
  "u_kbuf_reader2.count_last[3]$_DFF_PP0_",
  "u_kbuf_reader2.count_start[0]$_DFFE_PP0P_",
  "u_kbuf_reader2.count_start[1]$_DFFE_PP0P_",
  "u_kbuf_reader2.count_start[2]$_DFFE_PP0P_",
  "u_kbuf_reader2.count_start[3]$_DFFE_PP0P_",
  "u_kbuf_reader2.early_q$_DFFE_PP0P_",
  "u_kbuf_reader2.g_count_sync[0].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[0].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[1].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[1].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[2].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[2].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[3].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader2.g_count_sync[3].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader2.given_up$_DFFE_PP0P_",
  "u_kbuf_reader2.men_early$_DFF_PP0_",
  "u_kbuf_reader2.next_word[0]$_DFFE_PP0P_",
  "u_kbuf_reader2.next_word[1]$_DFFE_PP0P_",
  "u_kbuf_reader2.next_word[2]$_DFFE_PP0P_",
  "u_kbuf_reader2.read_early$_DFF_PP0_",
  "u_kbuf_reader2.stall[0]$_DFFE_PP0P_",
  "u_kbuf_reader2.stall[1]$_DFFE_PP0P_",
  "u_kbuf_reader2.word_early$_DFF_PP0_",
  "u_kbuf_reader3.count_last[0]$_DFF_PP0_",
  "u_kbuf_reader3.count_last[1]$_DFF_PP0_",
  "u_kbuf_reader3.count_last[2]$_DFF_PP0_",
  "u_kbuf_reader3.count_last[3]$_DFF_PP0_",
  "u_kbuf_reader3.count_start[0]$_DFFE_PP0P_",
  "u_kbuf_reader3.count_start[1]$_DFFE_PP0P_",
  "u_kbuf_reader3.count_start[2]$_DFFE_PP0P_",
  "u_kbuf_reader3.count_start[3]$_DFFE_PP0P_",
  "u_kbuf_reader3.early_q$_DFFE_PP0P_",
  "u_kbuf_reader3.g_count_sync[0].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[0].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[1].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[1].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[2].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[2].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[3].u_sync.q$_DFF_PP0_",
  "u_kbuf_reader3.g_count_sync[3].u_sync.stage1_q$_DFF_PP0_",
  "u_kbuf_reader3.given_up$_DFFE_PP0P_",
  "u_kbuf_reader3.men_early$_DFF_PP0_",
  "u_kbuf_reader3.next_word[0]$_DFFE_PP0P_",
  "u_kbuf_reader3.next_word[1]$_DFFE_PP0P_",
  "u_kbuf_reader3.next_word[2]$_DFFE_PP0P_",
  "u_kbuf_reader3.read_early$_DFF_PP0_",
  "u_kbuf_reader3.stall[0]$_DFFE_PP0P_",
  "u_kbuf_reader3.stall[1]$_DFFE_PP0P_",
  "u_kbuf_reader3.word_early$_DFF_PP0_",
  "u_key_fetch.early_busy$_DFFE_PP0P_",
  "u_key_fetch.early_held$_DFFE_PP0P_",
  "u_key_fetch.early_owed$_DFFE_PP0P_",
  "u_key_fetch.early_port[0]$_DFFE_PP0P_",
  "u_key_fetch.early_port[1]$_DFFE_PP0P_",
  "u_key_fetch.g_early_word[0].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[0].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[1].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[2].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[3].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[4].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[5].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[6].word_q[9]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[0]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[10]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[11]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[12]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[13]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[14]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[15]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[16]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[17]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[18]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[19]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[1]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[20]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[21]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[22]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[23]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[24]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[25]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[26]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[27]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[28]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[29]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[2]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[30]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[31]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[3]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[4]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[5]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[6]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[7]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[8]$_DFF_P_",
  "u_key_fetch.g_early_word[7].word_q[9]$_DFF_P_",
  "u_key_fetch.hold_off$_DFF_PP0_",
  "u_key_fetch.sel_early$_DFF_PP0_",
  "u_rx_front0.wr_count_gray[0]$_DFFE_PP0P_",
  "u_rx_front0.wr_count_gray[1]$_DFFE_PP0P_",
  "u_rx_front0.wr_count_gray[2]$_DFFE_PP0P_",
  "u_rx_front0.wr_count_gray[3]$_DFFE_PP0P_",
  "u_rx_front1.wr_count_gray[0]$_DFFE_PP0P_",
  "u_rx_front1.wr_count_gray[1]$_DFFE_PP0P_",
  "u_rx_front1.wr_count_gray[2]$_DFFE_PP0P_",
  "u_rx_front1.wr_count_gray[3]$_DFFE_PP0P_",
  "u_rx_front2.wr_count_gray[0]$_DFFE_PP0P_",
  "u_rx_front2.wr_count_gray[1]$_DFFE_PP0P_",
  "u_rx_front2.wr_count_gray[2]$_DFFE_PP0P_",
  "u_rx_front2.wr_count_gray[3]$_DFFE_PP0P_",
  "u_rx_front3.wr_count_gray[0]$_DFFE_PP0P_",
  "u_rx_front3.wr_count_gray[1]$_DFFE_PP0P_",
  "u_rx_front3.wr_count_gray[2]$_DFFE_PP0P_",
  "u_rx_front3.wr_count_gray[3]$_DFFE_PP0P_",
  # added clock buffers: leaf buffers for new flops with no clock leaf with room within reach, sibling buffers for the new gates, and the buffers of the new gates' subtrees (101)
  "clkbuf_0_0_0_eco_net_5764",
  "clkbuf_0_0_0_eco_net_5773",
  "clkbuf_0_0_0_eco_net_5778",
  "clkbuf_0_0_0_eco_net_5783",
  "clkbuf_0_0_0_eco_net_5786",
  "clkbuf_0_0_0_eco_net_5789",
  "clkbuf_0_0_0_eco_net_5792",
  "clkbuf_0_0_0_eco_net_5795",
  "clkbuf_0_0_1_eco_net_5764",
  "clkbuf_0_0_1_eco_net_5773",
  "clkbuf_0_0_1_eco_net_5778",
  "clkbuf_0_0_1_eco_net_5783",
  "clkbuf_0_0_1_eco_net_5786",
  "clkbuf_0_0_1_eco_net_5789",
  "clkbuf_0_0_1_eco_net_5792",
  "clkbuf_0_0_1_eco_net_5795",
  "clkbuf_0_0_2_eco_net_5764",
  "clkbuf_0_0_2_eco_net_5773",
  "clkbuf_0_0_2_eco_net_5778",
  "clkbuf_0_0_2_eco_net_5783",
  "clkbuf_0_0_2_eco_net_5786",
  "clkbuf_0_0_2_eco_net_5789",
  "clkbuf_0_0_2_eco_net_5792",
  "clkbuf_0_0_2_eco_net_5795",
  "clkbuf_0_0_3_eco_net_5764",
  "clkbuf_0_0_3_eco_net_5773",
  "clkbuf_0_0_3_eco_net_5778",
  "clkbuf_0_0_3_eco_net_5786",
  "clkbuf_0_0_3_eco_net_5789",
  "clkbuf_0_0_3_eco_net_5795",
  "clkbuf_0_0_4_eco_net_5795",
  "clkbuf_0_0_5_eco_net_5795",
  "clkbuf_0_0_6_eco_net_5795",
  "clkbuf_0_0_eco_net_5764",
  "clkbuf_0_0_eco_net_5773",
  "clkbuf_0_0_eco_net_5778",
  "clkbuf_0_0_eco_net_5783",
  "clkbuf_0_0_eco_net_5786",
  "clkbuf_0_0_eco_net_5789",
  "clkbuf_0_0_eco_net_5792",
  "clkbuf_0_0_eco_net_5795",
  "clkbuf_0_1_0_eco_net_5764",
  "clkbuf_0_1_0_eco_net_5773",
  "clkbuf_0_1_0_eco_net_5778",
  "clkbuf_0_1_0_eco_net_5783",
  "clkbuf_0_1_0_eco_net_5786",
  "clkbuf_0_1_0_eco_net_5789",
  "clkbuf_0_1_0_eco_net_5792",
  "clkbuf_0_1_1_eco_net_5764",
  "clkbuf_0_1_1_eco_net_5773",
  "clkbuf_0_1_1_eco_net_5778",
  "clkbuf_0_1_1_eco_net_5783",
  "clkbuf_0_1_1_eco_net_5786",
  "clkbuf_0_1_1_eco_net_5789",
  "clkbuf_0_1_1_eco_net_5792",
  "clkbuf_0_1_2_eco_net_5764",
  "clkbuf_0_1_2_eco_net_5773",
  "clkbuf_0_1_2_eco_net_5778",
  "clkbuf_0_1_2_eco_net_5783",
  "clkbuf_0_1_2_eco_net_5786",
  "clkbuf_0_1_2_eco_net_5789",
  "clkbuf_0_1_2_eco_net_5792",
  "clkbuf_0_1_3_eco_net_5778",
  "clkbuf_0_1_3_eco_net_5783",
  "clkbuf_0_1_3_eco_net_5786",
  "clkbuf_0_1_3_eco_net_5789",
  "clkbuf_0_1_3_eco_net_5792",
  "clkbuf_0_1_4_eco_net_5792",
  "clkbuf_0_1_eco_net_5764",
  "clkbuf_0_1_eco_net_5773",
  "clkbuf_0_1_eco_net_5778",
  "clkbuf_0_1_eco_net_5783",
  "clkbuf_0_1_eco_net_5786",
  "clkbuf_0_1_eco_net_5789",
  "clkbuf_0_1_eco_net_5792",
  "clkbuf_0_eco_net_5764",
  "clkbuf_0_eco_net_5773",
  "clkbuf_0_eco_net_5778",
  "clkbuf_0_eco_net_5783",
  "clkbuf_0_eco_net_5786",
  "clkbuf_0_eco_net_5789",
  "clkbuf_0_eco_net_5792",
  "clkbuf_0_eco_net_5795",
  "clkbuf_leaf_1000_core_clk",
  "clkbuf_leaf_1000_rx_clk1",
  "clkbuf_leaf_1000_rx_clk2",
  "clkbuf_leaf_1000_rx_clk3",
  "clkbuf_leaf_1001_core_clk",
  "clkbuf_leaf_1001_rx_clk2",
  "clkbuf_leaf_1001_rx_clk3",
  "clkbuf_leaf_1002_core_clk",
  "clkbuf_leaf_1003_core_clk",
  "clkbuf_leaf_1004_core_clk",
  "clkbuf_leaf_1005_core_clk",
  "clkbuf_leaf_1006_core_clk",
  "clkbuf_leaf_1007_core_clk",
  "clkbuf_leaf_1008_core_clk",
  "clkbuf_leaf_1009_core_clk",
  "clkbuf_leaf_1010_core_clk",
  "clkbuf_leaf_1011_core_clk",
  "clkbuf_leaf_1012_core_clk",
  # added clock gates: clock gates that the patched RTL adds, each a new node of the clock tree (8)
  "u_key_fetch.g_early_word[0].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[1].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[2].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[3].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[4].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[5].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[6].u_word_gate.u_cell",
  "u_key_fetch.g_early_word[7].u_word_gate.u_cell",
]
