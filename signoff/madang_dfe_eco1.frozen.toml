# Written by scripts/eco_frozen.py from the ECO's record (make eco-frozen); do not edit.

[frozen]
start = "build/madang_dfe/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "eco1_clock_leaf_*",
    "spare_*",
    "u_ch0.u_stream.pattern_count*",
    "u_ch0.u_stream.pattern_seen*",
    "u_ch1.u_stream.pattern_count*",
    "u_ch1.u_stream.pattern_seen*",
    "u_regs.pattern*",
    "u_regs.pattern_write*",
    "_34585_",
    "_34588_",
    "_34591_",
    "_34606_",
    "_34608_",
    "_34611_",
    "_34613_",
    "_34620_",
    "_34623_",
    "_34628_",
    "_34629_",
    "_34630_",
    "_34631_",
    "_34632_",
    "_34633_",
    "_35529_",
    "_35530_",
    "_35531_",
    "_35532_",
    "_35533_",
    "_35534_",
    "_35535_",
    "_35536_",
    "_35537_",
    "_35538_",
    "_35539_",
    "_35540_",
    "_35541_",
    "_35542_",
    "_35543_",
    "_35544_",
    "_35545_",
    "_35546_",
    "_35547_",
    "_35548_",
    "_35549_",
    "_35550_",
    "_35551_",
    "_35552_",
    "_35553_",
    "_35554_",
    "_35555_",
    "_35556_",
    "_35557_",
    "_35558_",
    "_35559_",
    "_35560_",
    "_35561_",
    "_35562_",
    "_35563_",
    "_35564_",
    "_35565_",
    "_35566_",
    "_35567_",
    "_35568_",
    "_35569_",
    "_35570_",
    "_35571_",
    "_35572_",
    "_35573_",
    "_35574_",
    "_35575_",
    "_35576_",
    "_35577_",
    "_35578_",
    "_35579_",
    "_35580_",
    "_35581_",
    "_35582_",
    "_35583_",
    "_35584_",
    "_35585_",
    "_35586_",
    "_35587_",
    "_35588_",
    "_35589_",
    "_35590_",
    "_35591_",
    "_35592_",
    "_35593_",
    "_35594_",
    "_35595_",
    "_35596_",
    "_50708_",
    "_50714_",
    "_50716_",
    "_50717_",
    "_50719_",
    "_50720_",
    "_50721_",
    "_50722_",
    "_50725_",
    "_50726_",
    "_50727_",
    "_50728_",
    "_50729_",
    "_50730_",
    "_50731_",
    "_50732_",
    "_50733_",
    "_50734_",
    "_50736_",
    "_50737_",
    "_50738_",
    "_50739_",
    "_50740_",
    "_50741_",
    "_50742_",
    "_50743_",
    "_50744_",
    "_50745_",
    "_50746_",
    "_50747_",
    "_50748_",
    "_50749_",
    "_50750_",
    "_50751_",
    "_50752_",
    "_50753_",
    "_50754_",
    "_50755_",
    "_50756_",
    "_50757_",
    "_50758_",
    "_50759_",
    "_50760_",
    "_50761_",
    "_50762_",
    "_50763_",
    "_50764_",
    "_50765_",
    "_50766_",
    "_50767_",
    "_50768_",
    "_50769_",
    "_50770_",
    "_50771_",
    "_50772_",
    "_50773_",
    "_50774_",
    "_50775_",
    "_50776_",
    "_50777_",
    "_50778_",
    "_50779_",
    "_50780_",
    "_50781_",
    "_50782_",
    "_50783_",
    "_50784_",
    "_50785_",
    "_50786_",
    "_50787_",
    "_50788_",
    "_50789_",
    "_50790_",
    "_50791_",
    "_50792_",
    "_50793_",
    "_50794_",
    "_50795_",
    "_50796_",
    "_50797_",
    "_50798_",
    "_50799_",
    "_50800_",
    "_50801_",
    "_50802_",
    "_50803_",
    "_50804_",
    "_50805_",
    "_50806_",
    "_50807_",
    "_50808_",
    "_50809_",
    "_50810_",
    "_50811_",
    "_50812_",
    "_50813_",
    "_50814_",
    "_50815_",
    "_50816_",
    "_50817_",
    "_50818_",
    "_50819_",
    "_50820_",
    "_50821_",
    "_50822_",
    "_50823_",
    "_50824_",
    "_50825_",
    "_50826_",
    "_50827_",
    "_50828_",
    "_50829_",
    "_50830_",
    "_50831_",
    "_50832_",
    "_50833_",
    "_50834_",
    "_50835_",
    "_50836_",
    "_50837_",
    "_50838_",
    "_50839_",
    "_50840_",
    "_50841_",
    "_50842_",
    "_50843_",
    "_50844_",
    "_50845_",
    "_50846_",
    "_50847_",
    "_50848_",
    "_50849_",
    "_50850_",
    "_50851_",
    "_50852_",
    "_50853_",
    "_50854_",
    "_50855_",
    "_50856_",
    "_50857_",
    "_50858_",
    "_50859_",
    "_50860_",
    "_50861_",
    "_50862_",
    "_50863_",
    "_50864_",
    "_50865_",
    "_50866_",
    "_50867_",
    "_50868_",
    "_50869_",
    "_50870_",
    "_50871_",
    "_50872_",
    "_50873_",
    "_50874_",
    "_50875_",
    "_50876_",
    "_50877_",
    "_50878_",
    "_50879_",
    "_50880_",
    "_50881_",
    "_50882_",
    "_50883_",
    "_50884_",
    "_50885_",
    "_50886_",
    "_50887_",
    "_50888_",
    "_50889_",
    "_50890_",
    "_50891_",
    "_50892_",
    "_50893_",
    "_50894_",
    "_50895_",
    "_50896_",
    "_50897_",
    "_50898_",
    "_50899_",
    "_50900_",
    "_50901_",
    "_50902_",
    "_50903_",
    "_50904_",
    "_50905_",
    "_50906_",
    "_50907_",
    "_50908_",
    "_50909_",
    "_50910_",
    "_50911_",
    "_50912_",
    "_50913_",
    "_50914_",
    "_50915_",
    "_50916_",
    "_50917_",
    "_50918_",
    "_50919_",
    "_50920_",
    "_50921_",
    "_50922_",
    "_50923_",
    "_55478_",
    "_55485_",
    "_55488_",
    "_55489_",
    "_55490_",
    "_55491_",
    "_55492_",
    "_55494_",
    "_55495_",
    "_55496_",
    "_55497_",
    "_55499_",
    "_55500_",
    "_55501_",
    "_55502_",
    "_55503_",
    "_55504_",
    "_55505_",
    "_55506_",
    "_55507_",
    "_55508_",
    "_55509_",
    "_55510_",
    "_55511_",
    "_55512_",
    "_55513_",
    "_55514_",
    "_55515_",
    "_55516_",
    "_55517_",
    "_55518_",
    "_55519_",
    "_55520_",
    "_55521_",
    "_55522_",
    "_55523_",
    "_55524_",
    "_55525_",
    "_55526_",
    "_55527_",
    "_55528_",
    "_55529_",
    "_55530_",
    "_55531_",
    "_55532_",
    "_55533_",
    "_55534_",
    "_55535_",
    "_55536_",
    "_55537_",
    "_55538_",
    "_55539_",
    "_55540_",
    "_55541_",
    "_55542_",
    "_55543_",
    "_55544_",
    "_55545_",
    "_55546_",
    "_55547_",
    "_55548_",
    "_55549_",
    "_55550_",
    "_55551_",
    "_55552_",
    "_55553_",
    "_55554_",
    "_55555_",
    "_55556_",
    "_55557_",
    "_55558_",
    "_55559_",
    "_55560_",
    "_55561_",
    "_55562_",
    "_55563_",
    "_55564_",
    "_55565_",
    "_55566_",
    "_55567_",
    "_55568_",
    "_55569_",
    "_55570_",
    "_55571_",
    "_55572_",
    "_55573_",
    "_55574_",
    "_55575_",
    "_55576_",
    "_55577_",
    "_55578_",
    "_55579_",
    "_55580_",
    "_55581_",
    "_55582_",
    "_55583_",
    "_55584_",
    "_55585_",
    "_55586_",
    "_55587_",
    "_55588_",
    "_55589_",
    "_55590_",
    "_55591_",
    "_55592_",
    "_55593_",
    "_55594_",
    "_55595_",
    "_55596_",
    "_55597_",
    "_55598_",
    "_55599_",
    "_55600_",
    "_55601_",
    "_55602_",
    "_55603_",
    "_55604_",
    "_55605_",
    "_55606_",
    "_55607_",
    "_55608_",
    "_55609_",
    "_55610_",
    "_55611_",
    "_55612_",
    "_55613_",
    "_55614_",
    "_55615_",
    "_55616_",
    "_55617_",
    "_55618_",
    "_55619_",
    "_55620_",
    "_55621_",
    "_55622_",
    "_55623_",
    "_55624_",
    "_55625_",
    "_55626_",
    "_55627_",
    "_55628_",
    "_55629_",
    "_55630_",
    "_55631_",
    "_55632_",
    "_55633_",
    "_55634_",
    "_55635_",
    "_55636_",
    "_55637_",
    "_55638_",
    "_55639_",
    "_55640_",
    "_55641_",
    "_55642_",
    "_55643_",
    "_55644_",
    "_55645_",
    "_55646_",
    "_55647_",
    "_55648_",
    "_55649_",
    "_55650_",
    "_55651_",
    "_55652_",
    "_55653_",
    "_55654_",
    "_55655_",
    "_55656_",
    "_55657_",
    "_55658_",
    "_55659_",
    "_55660_",
    "_55661_",
    "_55662_",
    "_55663_",
    "_55664_",
    "_55665_",
    "_55666_",
    "_55667_",
    "_55668_",
    "_55669_",
    "_55670_",
    "_55671_",
    "_55672_",
    "_55673_",
    "_55674_",
    "_55675_",
    "_55676_",
    "_55677_",
    "_55678_",
    "_55679_",
    "_55680_",
    "_55681_",
    "_55682_",
    "_55683_",
    "_55684_",
    "_55685_",
    "_55686_",
    "_55687_",
    "_55688_",
    "_55689_",
    "_55690_",
    "_55691_",
    "_55692_",
    "_55693_",
    "load_slew10882",
    "load_slew12229",
    "load_slew12261",
    "load_slew12262",
    "rebuffer10113",
    "rebuffer10114",
    "rebuffer10161",
    "rebuffer10162",
    "rebuffer10163",
    "rebuffer10186",
    "rebuffer10198",
    "rebuffer10199",
    "rebuffer10201",
    "rebuffer10202",
    "rebuffer10203",
    "rebuffer10204",
    "rebuffer10205",
    "rebuffer10256",
    "rebuffer1216",
    "rebuffer1284",
    "rebuffer13259",
    "rebuffer13260",
    "rebuffer13633",
    "rebuffer13634",
    "rebuffer13676",
    "rebuffer13677",
    "rebuffer2813",
    "rebuffer2814",
    "rebuffer2815",
    "rebuffer3503",
    "rebuffer4124",
    "rebuffer4160",
    "rebuffer4161",
    "rebuffer4165",
    "rebuffer4166",
    "rebuffer4772",
    "rebuffer5037",
    "rebuffer5462",
    "rebuffer5956",
    "rebuffer5957",
    "rebuffer6147",
    "rebuffer6553",
    "rebuffer6554",
    "rebuffer6555",
    "rebuffer6556",
    "rebuffer6557",
    "rebuffer6558",
    "rebuffer6559",
    "rebuffer6618",
    "rebuffer6619",
    "rebuffer6620",
    "rebuffer6621",
    "rebuffer6622",
    "rebuffer6623",
    "rebuffer6624",
    "rebuffer6856",
    "rebuffer6949",
    "rebuffer6950",
    "rebuffer6951",
    "rebuffer6952",
    "rebuffer7025",
    "rebuffer7026",
    "rebuffer7100",
    "rebuffer7101",
    "rebuffer7102",
    "rebuffer7103",
    "rebuffer7104",
    "rebuffer7105",
    "rebuffer7106",
    "rebuffer7107",
    "rebuffer7108",
    "rebuffer7109",
    "rebuffer7139",
    "rebuffer7140",
    "rebuffer7141",
    "rebuffer7142",
    "rebuffer7143",
    "rebuffer7144",
    "rebuffer7145",
    "rebuffer7146",
    "rebuffer7147",
    "rebuffer7148",
    "rebuffer7149",
    "rebuffer7150",
    "rebuffer7151",
    "rebuffer7152",
    "rebuffer7153",
    "rebuffer7154",
    "rebuffer7155",
    "rebuffer7156",
    "rebuffer7157",
    "rebuffer7158",
    "rebuffer7159",
    "rebuffer7160",
    "rebuffer7161",
    "rebuffer7162",
    "rebuffer7163",
    "rebuffer7164",
    "rebuffer7165",
    "rebuffer7166",
    "rebuffer7167",
    "rebuffer7168",
    "rebuffer7169",
    "rebuffer8604",
    "rebuffer8607",
    "rebuffer8864",
    "rebuffer8868",
    "rebuffer9407",
    "rebuffer9624",
    "rebuffer9625",
    "rebuffer9797",
]
reason = "the 606 gates of the changed registers' old fan-in cones are swept; the 38 new flops, two leaf buffer copies that clock the stream's new flops, and the spare flops and clock gates join the clock tree"
