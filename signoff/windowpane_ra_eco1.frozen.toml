# Written by eco/frozen.py from the start and final databases of the ECO (make eco1-frozen).
# Written from the final database of run 32's third build (make eco1-finish THREADS=8 with the ECO scripts of commit d81e29a; sha256 af1e613a8f3b).
# 1305 cells added, 1509 removed (1330 of them fill), 2 moved, 2 resized.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 adds the 27 flip-flops of the whole-step register (u_core.u_analysis.u_seq.whole_open, whole_count and u_core.stat_whole_step), five leaf clock buffers for them, and the cells named eco1_*, which are the copied cones, the timing repair and fill. It removes the read multiplexer cells of spi_read_data that the copied cone replaces and nothing else reads, with the three buffers that fed only them (place11221 to place11223), the fill cells where new cells sit, and the hold delay cells that the timing rounds take off setup paths. The timing rounds size up two buffers of release 1.1 on setup paths (place11281 and place11295, sg13g2_buf_2 to sg13g2_buf_4), which legalization then moves by under 5 um. The new flip-flops are new sinks of the group 2 clock tree."
except = [
    "eco1_*",
    "u_core.stat_whole_step\\[0\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[10\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[11\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[12\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[1\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[2\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[3\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[4\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[5\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[6\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[7\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[8\\]$_DFFE_PN0P_",
    "u_core.stat_whole_step\\[9\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[0\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[10\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[11\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[12\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[1\\]$_DFFE_PN1P_",
    "u_core.u_analysis.u_seq.whole_count\\[2\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[3\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[4\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[5\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[6\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[7\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[8\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_count\\[9\\]$_DFFE_PN0P_",
    "u_core.u_analysis.u_seq.whole_open$_DFFE_PN0P_",
    "_47574_",
    "_47575_",
    "_47576_",
    "_47577_",
    "_47578_",
    "_47579_",
    "_47580_",
    "_47581_",
    "_47582_",
    "_47583_",
    "_47584_",
    "_47585_",
    "_47586_",
    "_47587_",
    "_47589_",
    "_47590_",
    "_47591_",
    "_47592_",
    "_47593_",
    "_47594_",
    "_47595_",
    "_47596_",
    "_47597_",
    "_47598_",
    "_47599_",
    "_47600_",
    "_47601_",
    "_47602_",
    "_47603_",
    "_47604_",
    "_47605_",
    "_47606_",
    "_47607_",
    "_47608_",
    "_47609_",
    "_47610_",
    "_47611_",
    "_47612_",
    "_47613_",
    "_47614_",
    "_47615_",
    "_47616_",
    "_47617_",
    "_47618_",
    "_47619_",
    "_47620_",
    "_47621_",
    "_47622_",
    "_47623_",
    "_47624_",
    "_47625_",
    "_47626_",
    "_47627_",
    "_47628_",
    "_47629_",
    "_47630_",
    "_47631_",
    "_47632_",
    "_47633_",
    "_47634_",
    "_47635_",
    "_47636_",
    "_47637_",
    "_47638_",
    "_47639_",
    "_47640_",
    "_47641_",
    "_47642_",
    "_47643_",
    "_47644_",
    "_47645_",
    "_47646_",
    "_47647_",
    "_47648_",
    "_47649_",
    "_47650_",
    "_47651_",
    "_47652_",
    "_47653_",
    "_47654_",
    "_47655_",
    "_47656_",
    "_47657_",
    "_47658_",
    "_47659_",
    "_47660_",
    "_47661_",
    "_47662_",
    "_47663_",
    "_47664_",
    "_47665_",
    "_47666_",
    "_47667_",
    "_47668_",
    "_47669_",
    "_47670_",
    "_47671_",
    "_47672_",
    "_47673_",
    "_47674_",
    "_47675_",
    "_47676_",
    "_47677_",
    "_47678_",
    "_47679_",
    "_47680_",
    "_47681_",
    "_47682_",
    "_47683_",
    "_47684_",
    "_47685_",
    "_47686_",
    "_47687_",
    "_47688_",
    "_47689_",
    "_47690_",
    "_47691_",
    "_47692_",
    "_47693_",
    "_47694_",
    "_47695_",
    "_47696_",
    "_47697_",
    "_47698_",
    "_47699_",
    "_47700_",
    "_47701_",
    "_47702_",
    "_47703_",
    "_47704_",
    "_47705_",
    "_47706_",
    "_47707_",
    "_47708_",
    "_47709_",
    "_47710_",
    "_47711_",
    "_47712_",
    "_47713_",
    "_47714_",
    "_47715_",
    "_47716_",
    "_47717_",
    "_47718_",
    "_47719_",
    "_47720_",
    "_47721_",
    "_47722_",
    "_47723_",
    "_47724_",
    "_47725_",
    "_47726_",
    "_47727_",
    "_47728_",
    "_47729_",
    "_47730_",
    "_47731_",
    "_47732_",
    "_47733_",
    "_47734_",
    "_47735_",
    "_47736_",
    "_47737_",
    "_47738_",
    "_47739_",
    "_47740_",
    "_47741_",
    "_47742_",
    "hold18365",
    "hold18838",
    "hold18848",
    "hold19053",
    "place11221",
    "place11222",
    "place11223",
    "place11281",
    "place11295",
    "place13762",
    "place13865",
    "place14260",
    "wire18263"
]
