# Written by eco/frozen.py from the start and final databases of the ECO (make eco1-frozen).
# Written from the final database of run 32 (make eco1-finish THREADS=8 at commit 4c1f965).
# 1199 cells added, 1417 removed (1238 of them fill), 2 moved, 2 resized.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 adds the 27 flip-flops of the whole-step register (u_core.u_analysis.u_seq.whole_open, whole_count and u_core.stat_whole_step), five leaf clock buffers for them, and the cells named eco1_*, which are the copied cones, the timing repair and fill. It removes the read multiplexer cells of spi_read_data that the copied cone replaces and nothing else reads, the fill cells where new cells sit, and the hold delay cells that the timing rounds take off setup paths. The new flip-flops are new sinks of the group 2 clock tree."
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
    "FILLER_112_1921",
    "FILLER_112_1927",
    "FILLER_133_1910",
    "FILLER_133_1917",
    "FILLER_144_4138",
    "FILLER_144_4140",
    "FILLER_144_4154",
    "FILLER_144_4164",
    "FILLER_144_4172",
    "FILLER_145_4047",
    "FILLER_145_4051",
    "FILLER_145_4135",
    "FILLER_145_4143",
    "FILLER_145_4151",
    "FILLER_145_4155",
    "FILLER_146_4080",
    "FILLER_146_4088",
    "FILLER_146_4096",
    "FILLER_146_4115",
    "FILLER_146_4123",
    "FILLER_146_4167",
    "FILLER_146_4175",
    "FILLER_146_4179",
    "FILLER_147_4029",
    "FILLER_147_4037",
    "FILLER_147_4045",
    "FILLER_147_4061",
    "FILLER_147_4069",
    "FILLER_147_4084",
    "FILLER_147_4092",
    "FILLER_147_4096",
    "FILLER_147_4108",
    "FILLER_147_4116",
    "FILLER_147_4124",
    "FILLER_147_4128",
    "FILLER_147_4135",
    "FILLER_147_4137",
    "FILLER_147_4142",
    "FILLER_147_4146",
    "FILLER_147_4151",
    "FILLER_148_4033",
    "FILLER_148_4041",
    "FILLER_148_4049",
    "FILLER_148_4053",
    "FILLER_148_4061",
    "FILLER_148_4145",
    "FILLER_148_4153",
    "FILLER_148_4161",
    "FILLER_148_4169",
    "FILLER_148_4174",
    "FILLER_148_4182",
    "FILLER_148_4190",
    "FILLER_149_4010",
    "FILLER_149_4018",
    "FILLER_149_4026",
    "FILLER_149_4034",
    "FILLER_149_4039",
    "FILLER_149_4051",
    "FILLER_149_4053",
    "FILLER_149_4057",
    "FILLER_149_4066",
    "FILLER_149_4074",
    "FILLER_149_4082",
    "FILLER_149_4088",
    "FILLER_149_4092",
    "FILLER_149_4094",
    "FILLER_149_4105",
    "FILLER_149_4113",
    "FILLER_149_4121",
    "FILLER_149_4129",
    "FILLER_149_4137",
    "FILLER_149_4181",
    "FILLER_149_4189",
    "FILLER_149_4197",
    "FILLER_149_4205",
    "FILLER_149_4213",
    "FILLER_149_4221",
    "FILLER_149_4229",
    "FILLER_149_4237",
    "FILLER_149_4245",
    "FILLER_149_4253",
    "FILLER_149_4261",
    "FILLER_149_4269",
    "FILLER_149_4277",
    "FILLER_149_4285",
    "FILLER_149_4293",
    "FILLER_149_4301",
    "FILLER_149_4309",
    "FILLER_149_4317",
    "FILLER_149_4325",
    "FILLER_149_4333",
    "FILLER_149_4341",
    "FILLER_149_4349",
    "FILLER_149_4357",
    "FILLER_149_4365",
    "FILLER_149_4373",
    "FILLER_149_4381",
    "FILLER_149_4389",
    "FILLER_149_4397",
    "FILLER_149_4405",
    "FILLER_149_4413",
    "FILLER_149_4421",
    "FILLER_149_4429",
    "FILLER_149_4437",
    "FILLER_149_4445",
    "FILLER_149_4453",
    "FILLER_149_4461",
    "FILLER_149_4469",
    "FILLER_149_4477",
    "FILLER_149_4485",
    "FILLER_149_4493",
    "FILLER_149_4501",
    "FILLER_149_4509",
    "FILLER_149_4517",
    "FILLER_149_4525",
    "FILLER_149_4533",
    "FILLER_149_4541",
    "FILLER_149_4549",
    "FILLER_149_4557",
    "FILLER_149_4565",
    "FILLER_149_4573",
    "FILLER_149_4581",
    "FILLER_149_4589",
    "FILLER_149_4597",
    "FILLER_149_4605",
    "FILLER_149_4613",
    "FILLER_149_4621",
    "FILLER_149_4629",
    "FILLER_149_4637",
    "FILLER_149_4645",
    "FILLER_149_4653",
    "FILLER_149_4657",
    "FILLER_150_4008",
    "FILLER_150_4016",
    "FILLER_150_4070",
    "FILLER_150_4072",
    "FILLER_150_4078",
    "FILLER_150_4133",
    "FILLER_150_4141",
    "FILLER_150_4149",
    "FILLER_150_4185",
    "FILLER_150_4193",
    "FILLER_150_4201",
    "FILLER_150_4209",
    "FILLER_150_4217",
    "FILLER_150_4225",
    "FILLER_150_4233",
    "FILLER_150_4241",
    "FILLER_150_4249",
    "FILLER_150_4257",
    "FILLER_150_4265",
    "FILLER_150_4273",
    "FILLER_150_4281",
    "FILLER_150_4289",
    "FILLER_150_4297",
    "FILLER_150_4305",
    "FILLER_150_4313",
    "FILLER_150_4321",
    "FILLER_150_4329",
    "FILLER_150_4337",
    "FILLER_150_4345",
    "FILLER_150_4353",
    "FILLER_150_4361",
    "FILLER_150_4369",
    "FILLER_150_4377",
    "FILLER_150_4385",
    "FILLER_150_4393",
    "FILLER_150_4401",
    "FILLER_150_4409",
    "FILLER_150_4417",
    "FILLER_150_4425",
    "FILLER_150_4433",
    "FILLER_150_4441",
    "FILLER_150_4449",
    "FILLER_150_4457",
    "FILLER_150_4465",
    "FILLER_150_4473",
    "FILLER_150_4481",
    "FILLER_150_4489",
    "FILLER_150_4497",
    "FILLER_150_4505",
    "FILLER_150_4513",
    "FILLER_150_4521",
    "FILLER_150_4529",
    "FILLER_150_4537",
    "FILLER_150_4545",
    "FILLER_150_4553",
    "FILLER_150_4561",
    "FILLER_150_4569",
    "FILLER_150_4577",
    "FILLER_150_4585",
    "FILLER_150_4593",
    "FILLER_150_4601",
    "FILLER_150_4609",
    "FILLER_150_4617",
    "FILLER_150_4625",
    "FILLER_150_4633",
    "FILLER_150_4641",
    "FILLER_150_4649",
    "FILLER_150_4657",
    "FILLER_151_3909",
    "FILLER_151_3917",
    "FILLER_151_3925",
    "FILLER_151_4018",
    "FILLER_151_4022",
    "FILLER_151_4027",
    "FILLER_151_4029",
    "FILLER_151_4040",
    "FILLER_151_4079",
    "FILLER_151_4099",
    "FILLER_151_4162",
    "FILLER_151_4170",
    "FILLER_151_4178",
    "FILLER_151_4186",
    "FILLER_151_4194",
    "FILLER_151_4202",
    "FILLER_151_4210",
    "FILLER_151_4218",
    "FILLER_151_4226",
    "FILLER_151_4234",
    "FILLER_151_4242",
    "FILLER_151_4250",
    "FILLER_151_4258",
    "FILLER_151_4266",
    "FILLER_151_4274",
    "FILLER_151_4282",
    "FILLER_151_4290",
    "FILLER_151_4298",
    "FILLER_151_4306",
    "FILLER_151_4314",
    "FILLER_151_4322",
    "FILLER_151_4330",
    "FILLER_151_4338",
    "FILLER_151_4346",
    "FILLER_151_4354",
    "FILLER_151_4362",
    "FILLER_151_4370",
    "FILLER_151_4378",
    "FILLER_151_4386",
    "FILLER_151_4394",
    "FILLER_151_4402",
    "FILLER_151_4410",
    "FILLER_151_4418",
    "FILLER_151_4426",
    "FILLER_151_4434",
    "FILLER_151_4442",
    "FILLER_151_4450",
    "FILLER_151_4458",
    "FILLER_151_4466",
    "FILLER_151_4474",
    "FILLER_151_4482",
    "FILLER_151_4490",
    "FILLER_151_4498",
    "FILLER_151_4506",
    "FILLER_151_4514",
    "FILLER_151_4522",
    "FILLER_151_4530",
    "FILLER_151_4538",
    "FILLER_151_4546",
    "FILLER_151_4554",
    "FILLER_151_4562",
    "FILLER_151_4570",
    "FILLER_151_4578",
    "FILLER_151_4586",
    "FILLER_151_4594",
    "FILLER_151_4602",
    "FILLER_151_4610",
    "FILLER_151_4618",
    "FILLER_151_4626",
    "FILLER_151_4634",
    "FILLER_151_4642",
    "FILLER_151_4650",
    "FILLER_152_3914",
    "FILLER_152_3987",
    "FILLER_152_3995",
    "FILLER_152_3999",
    "FILLER_152_4053",
    "FILLER_152_4057",
    "FILLER_152_4093",
    "FILLER_152_4101",
    "FILLER_152_4105",
    "FILLER_152_4132",
    "FILLER_152_4134",
    "FILLER_152_4148",
    "FILLER_152_4156",
    "FILLER_152_4158",
    "FILLER_152_4162",
    "FILLER_152_4170",
    "FILLER_152_4178",
    "FILLER_152_4186",
    "FILLER_152_4190",
    "FILLER_152_4198",
    "FILLER_152_4206",
    "FILLER_152_4214",
    "FILLER_152_4222",
    "FILLER_152_4230",
    "FILLER_152_4238",
    "FILLER_152_4246",
    "FILLER_152_4254",
    "FILLER_152_4262",
    "FILLER_152_4270",
    "FILLER_152_4278",
    "FILLER_152_4286",
    "FILLER_152_4294",
    "FILLER_152_4302",
    "FILLER_152_4310",
    "FILLER_152_4318",
    "FILLER_152_4326",
    "FILLER_152_4334",
    "FILLER_152_4342",
    "FILLER_152_4350",
    "FILLER_152_4358",
    "FILLER_152_4366",
    "FILLER_152_4374",
    "FILLER_152_4382",
    "FILLER_152_4390",
    "FILLER_152_4398",
    "FILLER_152_4406",
    "FILLER_152_4414",
    "FILLER_152_4422",
    "FILLER_152_4430",
    "FILLER_152_4438",
    "FILLER_152_4446",
    "FILLER_152_4454",
    "FILLER_152_4462",
    "FILLER_152_4470",
    "FILLER_152_4478",
    "FILLER_152_4486",
    "FILLER_152_4494",
    "FILLER_152_4502",
    "FILLER_152_4510",
    "FILLER_152_4518",
    "FILLER_152_4526",
    "FILLER_152_4534",
    "FILLER_152_4542",
    "FILLER_152_4550",
    "FILLER_152_4558",
    "FILLER_152_4566",
    "FILLER_152_4574",
    "FILLER_152_4582",
    "FILLER_152_4590",
    "FILLER_152_4598",
    "FILLER_152_4606",
    "FILLER_152_4614",
    "FILLER_152_4622",
    "FILLER_152_4630",
    "FILLER_152_4638",
    "FILLER_152_4646",
    "FILLER_152_4654",
    "FILLER_153_3852",
    "FILLER_153_3860",
    "FILLER_153_3868",
    "FILLER_153_3872",
    "FILLER_153_3891",
    "FILLER_153_3899",
    "FILLER_153_3936",
    "FILLER_153_3944",
    "FILLER_153_3952",
    "FILLER_153_3956",
    "FILLER_153_3988",
    "FILLER_153_3996",
    "FILLER_153_4004",
    "FILLER_153_4008",
    "FILLER_153_4044",
    "FILLER_153_4052",
    "FILLER_153_4060",
    "FILLER_153_4068",
    "FILLER_153_4072",
    "FILLER_153_4074",
    "FILLER_153_4158",
    "FILLER_153_4162",
    "FILLER_153_4199",
    "FILLER_153_4207",
    "FILLER_153_4215",
    "FILLER_153_4223",
    "FILLER_153_4231",
    "FILLER_153_4239",
    "FILLER_153_4247",
    "FILLER_153_4255",
    "FILLER_153_4263",
    "FILLER_153_4271",
    "FILLER_153_4279",
    "FILLER_153_4287",
    "FILLER_153_4295",
    "FILLER_153_4303",
    "FILLER_153_4311",
    "FILLER_153_4319",
    "FILLER_153_4327",
    "FILLER_153_4335",
    "FILLER_153_4343",
    "FILLER_153_4351",
    "FILLER_153_4359",
    "FILLER_153_4367",
    "FILLER_153_4375",
    "FILLER_153_4383",
    "FILLER_153_4391",
    "FILLER_153_4399",
    "FILLER_153_4407",
    "FILLER_153_4415",
    "FILLER_153_4423",
    "FILLER_153_4431",
    "FILLER_153_4439",
    "FILLER_153_4447",
    "FILLER_153_4455",
    "FILLER_153_4463",
    "FILLER_153_4471",
    "FILLER_153_4479",
    "FILLER_153_4487",
    "FILLER_153_4495",
    "FILLER_153_4503",
    "FILLER_153_4511",
    "FILLER_153_4519",
    "FILLER_153_4527",
    "FILLER_153_4535",
    "FILLER_153_4543",
    "FILLER_153_4551",
    "FILLER_153_4559",
    "FILLER_153_4567",
    "FILLER_153_4575",
    "FILLER_153_4583",
    "FILLER_153_4591",
    "FILLER_153_4599",
    "FILLER_153_4607",
    "FILLER_153_4615",
    "FILLER_153_4623",
    "FILLER_153_4631",
    "FILLER_153_4639",
    "FILLER_153_4647",
    "FILLER_153_4655",
    "FILLER_154_3831",
    "FILLER_154_3839",
    "FILLER_154_3847",
    "FILLER_154_3855",
    "FILLER_154_3906",
    "FILLER_154_3914",
    "FILLER_154_3922",
    "FILLER_154_3930",
    "FILLER_154_3938",
    "FILLER_154_3942",
    "FILLER_154_4015",
    "FILLER_154_4023",
    "FILLER_154_4031",
    "FILLER_154_4043",
    "FILLER_154_4047",
    "FILLER_154_4084",
    "FILLER_154_4088",
    "FILLER_154_4125",
    "FILLER_154_4133",
    "FILLER_154_4141",
    "FILLER_154_4149",
    "FILLER_154_4155",
    "FILLER_154_4162",
    "FILLER_154_4170",
    "FILLER_154_4189",
    "FILLER_154_4197",
    "FILLER_154_4205",
    "FILLER_154_4213",
    "FILLER_154_4221",
    "FILLER_154_4229",
    "FILLER_154_4237",
    "FILLER_154_4245",
    "FILLER_154_4253",
    "FILLER_154_4261",
    "FILLER_154_4269",
    "FILLER_154_4277",
    "FILLER_154_4285",
    "FILLER_155_3860",
    "FILLER_155_3868",
    "FILLER_155_3870",
    "FILLER_155_3884",
    "FILLER_155_3892",
    "FILLER_155_3896",
    "FILLER_155_3903",
    "FILLER_155_3911",
    "FILLER_155_3919",
    "FILLER_155_3928",
    "FILLER_155_3932",
    "FILLER_155_3937",
    "FILLER_155_3945",
    "FILLER_155_3953",
    "FILLER_155_3961",
    "FILLER_155_3969",
    "FILLER_155_3977",
    "FILLER_155_3989",
    "FILLER_155_3997",
    "FILLER_155_4070",
    "FILLER_155_4074",
    "FILLER_155_4082",
    "FILLER_155_4087",
    "FILLER_155_4091",
    "FILLER_155_4097",
    "FILLER_155_4106",
    "FILLER_155_4114",
    "FILLER_155_4122",
    "FILLER_155_4201",
    "FILLER_155_4203",
    "FILLER_156_3838",
    "FILLER_156_3846",
    "FILLER_156_3850",
    "FILLER_156_3852",
    "FILLER_156_3856",
    "FILLER_156_3864",
    "FILLER_156_3872",
    "FILLER_156_3874",
    "FILLER_156_3910",
    "FILLER_156_3954",
    "FILLER_156_3962",
    "FILLER_156_3968",
    "FILLER_156_4016",
    "FILLER_156_4024",
    "FILLER_156_4032",
    "FILLER_156_4040",
    "FILLER_156_4048",
    "FILLER_156_4056",
    "FILLER_156_4064",
    "FILLER_156_4072",
    "FILLER_156_4080",
    "FILLER_156_4088",
    "FILLER_156_4092",
    "FILLER_156_4094",
    "FILLER_156_4099",
    "FILLER_156_4107",
    "FILLER_156_4111",
    "FILLER_156_4113",
    "FILLER_156_4119",
    "FILLER_156_4127",
    "FILLER_156_4131",
    "FILLER_156_4140",
    "FILLER_156_4148",
    "FILLER_156_4156",
    "FILLER_156_4158",
    "FILLER_156_4165",
    "FILLER_156_4173",
    "FILLER_156_4181",
    "FILLER_156_4207",
    "FILLER_156_4209",
    "FILLER_157_3863",
    "FILLER_157_3871",
    "FILLER_157_3875",
    "FILLER_157_3877",
    "FILLER_157_3882",
    "FILLER_157_3890",
    "FILLER_157_3898",
    "FILLER_157_3902",
    "FILLER_157_3906",
    "FILLER_157_3914",
    "FILLER_157_3922",
    "FILLER_157_3924",
    "FILLER_157_4009",
    "FILLER_157_4017",
    "FILLER_157_4023",
    "FILLER_157_4031",
    "FILLER_157_4036",
    "FILLER_157_4044",
    "FILLER_157_4052",
    "FILLER_157_4095",
    "FILLER_157_4099",
    "FILLER_157_4136",
    "FILLER_157_4144",
    "FILLER_157_4152",
    "FILLER_157_4156",
    "FILLER_157_4162",
    "FILLER_157_4170",
    "FILLER_157_4172",
    "FILLER_157_4180",
    "FILLER_157_4188",
    "FILLER_157_4209",
    "FILLER_157_4217",
    "FILLER_157_4225",
    "FILLER_157_4233",
    "FILLER_157_4241",
    "FILLER_157_4249",
    "FILLER_157_4257",
    "FILLER_157_4265",
    "FILLER_157_4273",
    "FILLER_158_3828",
    "FILLER_158_3836",
    "FILLER_158_3844",
    "FILLER_158_3852",
    "FILLER_158_3856",
    "FILLER_158_3858",
    "FILLER_158_3931",
    "FILLER_158_3938",
    "FILLER_158_3946",
    "FILLER_158_3954",
    "FILLER_158_3962",
    "FILLER_158_4004",
    "FILLER_158_4012",
    "FILLER_158_4020",
    "FILLER_158_4028",
    "FILLER_158_4067",
    "FILLER_158_4075",
    "FILLER_158_4083",
    "FILLER_158_4089",
    "FILLER_158_4093",
    "FILLER_158_4104",
    "FILLER_158_4112",
    "FILLER_158_4117",
    "FILLER_158_4125",
    "FILLER_158_4133",
    "FILLER_158_4141",
    "FILLER_158_4180",
    "FILLER_158_4186",
    "FILLER_158_4192",
    "FILLER_158_4200",
    "FILLER_158_4204",
    "FILLER_159_3821",
    "FILLER_159_3829",
    "FILLER_159_3837",
    "FILLER_159_3867",
    "FILLER_159_3875",
    "FILLER_159_3881",
    "FILLER_159_3886",
    "FILLER_159_3890",
    "FILLER_159_3892",
    "FILLER_159_3897",
    "FILLER_159_3899",
    "FILLER_159_3916",
    "FILLER_159_3924",
    "FILLER_159_3926",
    "FILLER_159_3937",
    "FILLER_159_3945",
    "FILLER_159_3953",
    "FILLER_159_3961",
    "FILLER_159_3969",
    "FILLER_159_3977",
    "FILLER_159_3985",
    "FILLER_159_3995",
    "FILLER_159_4003",
    "FILLER_159_4011",
    "FILLER_159_4015",
    "FILLER_159_4051",
    "FILLER_159_4059",
    "FILLER_159_4061",
    "FILLER_159_4066",
    "FILLER_159_4070",
    "FILLER_159_4077",
    "FILLER_159_4090",
    "FILLER_159_4098",
    "FILLER_159_4106",
    "FILLER_159_4108",
    "FILLER_159_4113",
    "FILLER_159_4117",
    "FILLER_159_4119",
    "FILLER_159_4155",
    "FILLER_159_4163",
    "FILLER_159_4165",
    "FILLER_159_4169",
    "FILLER_159_4175",
    "FILLER_159_4183",
    "FILLER_159_4191",
    "FILLER_159_4195",
    "FILLER_160_3826",
    "FILLER_160_3830",
    "FILLER_160_3862",
    "FILLER_160_3870",
    "FILLER_160_3881",
    "FILLER_160_3889",
    "FILLER_160_3897",
    "FILLER_160_3905",
    "FILLER_160_3913",
    "FILLER_160_3921",
    "FILLER_160_3964",
    "FILLER_160_3972",
    "FILLER_160_3980",
    "FILLER_160_3982",
    "FILLER_160_3998",
    "FILLER_160_4002",
    "FILLER_160_4004",
    "FILLER_160_4009",
    "FILLER_160_4017",
    "FILLER_160_4026",
    "FILLER_160_4030",
    "FILLER_160_4049",
    "FILLER_160_4057",
    "FILLER_160_4065",
    "FILLER_160_4069",
    "FILLER_160_4074",
    "FILLER_160_4082",
    "FILLER_160_4090",
    "FILLER_160_4098",
    "FILLER_160_4106",
    "FILLER_160_4126",
    "FILLER_160_4134",
    "FILLER_160_4138",
    "FILLER_160_4150",
    "FILLER_160_4154",
    "FILLER_160_4161",
    "FILLER_160_4169",
    "FILLER_160_4177",
    "FILLER_160_4185",
    "FILLER_161_3852",
    "FILLER_161_3856",
    "FILLER_161_3858",
    "FILLER_161_3862",
    "FILLER_161_3870",
    "FILLER_161_3874",
    "FILLER_161_3882",
    "FILLER_161_3890",
    "FILLER_161_3896",
    "FILLER_161_3905",
    "FILLER_161_3913",
    "FILLER_161_3922",
    "FILLER_161_3929",
    "FILLER_161_3937",
    "FILLER_161_3943",
    "FILLER_161_3951",
    "FILLER_161_3955",
    "FILLER_161_3957",
    "FILLER_161_3964",
    "FILLER_161_3972",
    "FILLER_161_4040",
    "FILLER_161_4048",
    "FILLER_161_4052",
    "FILLER_161_4058",
    "FILLER_161_4147",
    "FILLER_161_4151",
    "FILLER_161_4169",
    "FILLER_161_4177",
    "FILLER_161_4185",
    "FILLER_162_3832",
    "FILLER_162_3836",
    "FILLER_162_3842",
    "FILLER_162_3850",
    "FILLER_162_3858",
    "FILLER_162_3866",
    "FILLER_162_3872",
    "FILLER_162_3878",
    "FILLER_162_3886",
    "FILLER_162_3888",
    "FILLER_162_3893",
    "FILLER_162_3897",
    "FILLER_162_3902",
    "FILLER_162_3914",
    "FILLER_162_3916",
    "FILLER_162_3926",
    "FILLER_162_3930",
    "FILLER_162_3937",
    "FILLER_162_3944",
    "FILLER_162_3952",
    "FILLER_162_3966",
    "FILLER_162_3974",
    "FILLER_162_3983",
    "FILLER_162_3989",
    "FILLER_162_3997",
    "FILLER_162_4005",
    "FILLER_162_4013",
    "FILLER_162_4021",
    "FILLER_162_4029",
    "FILLER_162_4037",
    "FILLER_162_4044",
    "FILLER_162_4052",
    "FILLER_162_4060",
    "FILLER_162_4068",
    "FILLER_162_4113",
    "FILLER_162_4121",
    "FILLER_162_4129",
    "FILLER_162_4131",
    "FILLER_162_4136",
    "FILLER_162_4145",
    "FILLER_162_4162",
    "FILLER_162_4170",
    "FILLER_162_4174",
    "FILLER_162_4182",
    "FILLER_162_4188",
    "FILLER_162_4190",
    "FILLER_163_3809",
    "FILLER_163_3852",
    "FILLER_163_3860",
    "FILLER_163_3884",
    "FILLER_163_3890",
    "FILLER_163_3898",
    "FILLER_163_3900",
    "FILLER_163_3905",
    "FILLER_163_3911",
    "FILLER_163_3919",
    "FILLER_163_3927",
    "FILLER_163_3935",
    "FILLER_163_3939",
    "FILLER_163_3944",
    "FILLER_163_3952",
    "FILLER_163_3960",
    "FILLER_163_3966",
    "FILLER_163_3972",
    "FILLER_163_3980",
    "FILLER_163_3988",
    "FILLER_163_3996",
    "FILLER_163_4121",
    "FILLER_163_4129",
    "FILLER_163_4137",
    "FILLER_163_4145",
    "FILLER_163_4153",
    "FILLER_163_4155",
    "FILLER_163_4162",
    "FILLER_163_4166",
    "FILLER_163_4168",
    "FILLER_164_3799",
    "FILLER_164_3801",
    "FILLER_164_3812",
    "FILLER_164_3820",
    "FILLER_164_3828",
    "FILLER_164_3836",
    "FILLER_164_3844",
    "FILLER_164_3852",
    "FILLER_164_3860",
    "FILLER_164_3867",
    "FILLER_164_3875",
    "FILLER_164_3883",
    "FILLER_164_3891",
    "FILLER_164_3899",
    "FILLER_164_3907",
    "FILLER_164_3915",
    "FILLER_164_3917",
    "FILLER_164_3924",
    "FILLER_164_3926",
    "FILLER_164_4144",
    "FILLER_164_4152",
    "FILLER_164_4160",
    "FILLER_164_4162",
    "FILLER_164_4171",
    "FILLER_164_4179",
    "FILLER_164_4187",
    "FILLER_164_4195",
    "FILLER_164_4197",
    "FILLER_165_3823",
    "FILLER_165_3831",
    "FILLER_165_3833",
    "FILLER_165_3874",
    "FILLER_165_3884",
    "FILLER_165_3892",
    "FILLER_165_3900",
    "FILLER_165_3902",
    "FILLER_165_3915",
    "FILLER_165_3917",
    "FILLER_165_3922",
    "FILLER_165_3930",
    "FILLER_165_3937",
    "FILLER_165_3945",
    "FILLER_165_3953",
    "FILLER_165_3957",
    "FILLER_165_3977",
    "FILLER_165_3982",
    "FILLER_165_3990",
    "FILLER_165_3996",
    "FILLER_165_4029",
    "FILLER_165_4035",
    "FILLER_165_4043",
    "FILLER_165_4051",
    "FILLER_165_4153",
    "FILLER_165_4161",
    "FILLER_165_4165",
    "FILLER_165_4167",
    "FILLER_165_4176",
    "FILLER_165_4184",
    "FILLER_165_4192",
    "FILLER_165_4200",
    "FILLER_166_3798",
    "FILLER_166_3806",
    "FILLER_166_3810",
    "FILLER_166_3817",
    "FILLER_166_3819",
    "FILLER_166_3855",
    "FILLER_166_3863",
    "FILLER_166_3877",
    "FILLER_166_3885",
    "FILLER_166_3889",
    "FILLER_166_3891",
    "FILLER_166_3898",
    "FILLER_166_3930",
    "FILLER_166_3932",
    "FILLER_166_3963",
    "FILLER_166_3967",
    "FILLER_166_3972",
    "FILLER_166_4025",
    "FILLER_166_4035",
    "FILLER_166_4043",
    "FILLER_166_4064",
    "FILLER_166_4071",
    "FILLER_166_4073",
    "FILLER_166_4176",
    "FILLER_166_4184",
    "FILLER_166_4186",
    "FILLER_166_4191",
    "FILLER_166_4199",
    "FILLER_167_3801",
    "FILLER_167_3809",
    "FILLER_167_3823",
    "FILLER_167_3831",
    "FILLER_167_3839",
    "FILLER_167_3847",
    "FILLER_167_3855",
    "FILLER_167_3859",
    "FILLER_167_3867",
    "FILLER_167_3873",
    "FILLER_167_3875",
    "FILLER_167_3884",
    "FILLER_167_3892",
    "FILLER_167_3894",
    "FILLER_167_3901",
    "FILLER_167_3909",
    "FILLER_167_3913",
    "FILLER_167_3920",
    "FILLER_167_3926",
    "FILLER_167_3930",
    "FILLER_167_3932",
    "FILLER_167_3937",
    "FILLER_167_3945",
    "FILLER_167_4028",
    "FILLER_167_4032",
    "FILLER_167_4034",
    "FILLER_167_4041",
    "FILLER_167_4047",
    "FILLER_167_4051",
    "FILLER_167_4162",
    "FILLER_167_4166",
    "FILLER_167_4168",
    "FILLER_167_4173",
    "FILLER_167_4175",
    "FILLER_167_4180",
    "FILLER_167_4184",
    "FILLER_167_4189",
    "FILLER_168_3836",
    "FILLER_168_3840",
    "FILLER_168_3855",
    "FILLER_168_3863",
    "FILLER_168_3871",
    "FILLER_168_3879",
    "FILLER_168_3890",
    "FILLER_168_3967",
    "FILLER_168_4170",
    "FILLER_168_4176",
    "FILLER_168_4184",
    "FILLER_168_4192",
    "FILLER_168_4200",
    "FILLER_169_1901",
    "FILLER_169_1905",
    "FILLER_169_3707",
    "FILLER_169_3709",
    "FILLER_169_3713",
    "FILLER_169_3721",
    "FILLER_169_3729",
    "FILLER_169_3733",
    "FILLER_169_3735",
    "FILLER_169_3859",
    "FILLER_169_3861",
    "FILLER_169_3866",
    "FILLER_169_3872",
    "FILLER_169_3880",
    "FILLER_169_3888",
    "FILLER_169_3896",
    "FILLER_169_3900",
    "FILLER_169_3908",
    "FILLER_169_3916",
    "FILLER_169_3923",
    "FILLER_169_4064",
    "FILLER_169_4068",
    "FILLER_169_4070",
    "FILLER_170_3827",
    "FILLER_170_3835",
    "FILLER_170_3878",
    "FILLER_170_3880",
    "FILLER_170_3885",
    "FILLER_170_3893",
    "FILLER_170_3901",
    "FILLER_170_3905",
    "FILLER_170_3907",
    "FILLER_170_3916",
    "FILLER_170_3924",
    "FILLER_170_3928",
    "FILLER_170_3932",
    "FILLER_170_3940",
    "FILLER_170_4076",
    "FILLER_170_4080",
    "FILLER_170_4082",
    "FILLER_170_4089",
    "FILLER_170_4097",
    "FILLER_170_4105",
    "FILLER_170_4109",
    "FILLER_170_4114",
    "FILLER_170_4118",
    "FILLER_170_4178",
    "FILLER_170_4184",
    "FILLER_170_4188",
    "FILLER_170_4193",
    "FILLER_170_4201",
    "FILLER_170_4205",
    "FILLER_171_3829",
    "FILLER_171_3861",
    "FILLER_171_3869",
    "FILLER_171_3881",
    "FILLER_171_3886",
    "FILLER_171_3894",
    "FILLER_171_3902",
    "FILLER_171_3914",
    "FILLER_171_3918",
    "FILLER_171_3924",
    "FILLER_171_3928",
    "FILLER_171_4075",
    "FILLER_171_4079",
    "FILLER_171_4155",
    "FILLER_171_4165",
    "FILLER_171_4173",
    "FILLER_171_4181",
    "FILLER_171_4189",
    "FILLER_172_3876",
    "FILLER_172_3885",
    "FILLER_172_3891",
    "FILLER_172_3897",
    "FILLER_172_3901",
    "FILLER_172_3903",
    "FILLER_172_3908",
    "FILLER_172_3912",
    "FILLER_172_3921",
    "FILLER_172_4115",
    "FILLER_172_4122",
    "FILLER_172_4179",
    "FILLER_172_4183",
    "FILLER_172_4185",
    "FILLER_172_4189",
    "FILLER_172_4199",
    "FILLER_172_4207",
    "FILLER_173_3986",
    "FILLER_173_3990",
    "FILLER_173_3995",
    "FILLER_173_4001",
    "FILLER_173_4009",
    "FILLER_173_4017",
    "FILLER_173_4163",
    "FILLER_173_4167",
    "FILLER_173_4177",
    "FILLER_173_4184",
    "FILLER_173_4192",
    "FILLER_173_4200",
    "FILLER_173_4204",
    "FILLER_174_3856",
    "FILLER_174_3862",
    "FILLER_174_3921",
    "FILLER_174_3925",
    "FILLER_174_3931",
    "FILLER_174_3939",
    "FILLER_174_3947",
    "FILLER_174_3955",
    "FILLER_174_3963",
    "FILLER_174_3971",
    "FILLER_174_3979",
    "FILLER_174_4112",
    "FILLER_174_4116",
    "FILLER_174_4122",
    "FILLER_174_4138",
    "FILLER_174_4142",
    "FILLER_174_4144",
    "FILLER_174_4153",
    "FILLER_174_4159",
    "FILLER_174_4167",
    "FILLER_174_4175",
    "FILLER_174_4183",
    "FILLER_174_4185",
    "FILLER_174_4191",
    "FILLER_174_4199",
    "FILLER_174_4201",
    "FILLER_175_3832",
    "FILLER_175_3836",
    "FILLER_175_3924",
    "FILLER_175_3934",
    "FILLER_175_4105",
    "FILLER_175_4137",
    "FILLER_175_4141",
    "FILLER_175_4143",
    "FILLER_175_4152",
    "FILLER_175_4158",
    "FILLER_175_4162",
    "FILLER_175_4164",
    "FILLER_175_4170",
    "FILLER_175_4178",
    "FILLER_175_4180",
    "FILLER_175_4189",
    "FILLER_175_4195",
    "FILLER_176_3932",
    "FILLER_176_3966",
    "FILLER_176_3973",
    "FILLER_176_3977",
    "FILLER_176_3979",
    "FILLER_176_4156",
    "FILLER_176_4164",
    "FILLER_176_4172",
    "FILLER_176_4180",
    "FILLER_176_4182",
    "FILLER_176_4187",
    "FILLER_176_4191",
    "FILLER_177_3833",
    "FILLER_177_3841",
    "FILLER_177_3849",
    "FILLER_177_3857",
    "FILLER_177_3865",
    "FILLER_177_3914",
    "FILLER_177_3918",
    "FILLER_177_3920",
    "FILLER_177_3925",
    "FILLER_177_3933",
    "FILLER_177_4110",
    "FILLER_177_4157",
    "FILLER_177_4162",
    "FILLER_177_4170",
    "FILLER_177_4178",
    "FILLER_177_4186",
    "FILLER_177_4194",
    "FILLER_178_3726",
    "FILLER_178_3737",
    "FILLER_178_3745",
    "FILLER_178_3753",
    "FILLER_178_3761",
    "FILLER_178_3769",
    "FILLER_178_3777",
    "FILLER_178_3857",
    "FILLER_178_3861",
    "FILLER_178_3867",
    "FILLER_178_3929",
    "FILLER_178_3935",
    "FILLER_178_3939",
    "FILLER_178_3944",
    "FILLER_178_3952",
    "FILLER_178_3960",
    "FILLER_178_3964",
    "FILLER_178_4035",
    "FILLER_178_4041",
    "FILLER_178_4063",
    "FILLER_178_4070",
    "FILLER_178_4077",
    "FILLER_178_4157",
    "FILLER_178_4165",
    "FILLER_178_4173",
    "FILLER_178_4177",
    "FILLER_178_4190",
    "FILLER_178_4197",
    "FILLER_178_4201",
    "FILLER_178_4203",
    "FILLER_179_3932",
    "FILLER_179_3936",
    "FILLER_179_3943",
    "FILLER_179_3951",
    "FILLER_179_3959",
    "FILLER_179_4039",
    "FILLER_179_4055",
    "FILLER_179_4060",
    "FILLER_179_4068",
    "FILLER_179_4070",
    "FILLER_179_4134",
    "FILLER_179_4144",
    "FILLER_179_4151",
    "FILLER_179_4157",
    "FILLER_179_4164",
    "FILLER_179_4170",
    "FILLER_179_4176",
    "FILLER_179_4178",
    "FILLER_179_4184",
    "FILLER_179_4188",
    "FILLER_179_4194",
    "FILLER_179_4200",
    "FILLER_179_4208",
    "FILLER_179_4212",
    "FILLER_180_3851",
    "FILLER_180_3857",
    "FILLER_180_3861",
    "FILLER_180_3867",
    "FILLER_180_3871",
    "FILLER_180_3878",
    "FILLER_180_3882",
    "FILLER_180_3887",
    "FILLER_180_3895",
    "FILLER_180_3949",
    "FILLER_180_3985",
    "FILLER_180_3991",
    "FILLER_180_4182",
    "FILLER_180_4186",
    "FILLER_180_4191",
    "FILLER_180_4199",
    "FILLER_181_3721",
    "FILLER_181_3728",
    "FILLER_181_3736",
    "FILLER_181_3744",
    "FILLER_181_3752",
    "FILLER_181_3760",
    "FILLER_181_3762",
    "FILLER_182_3966",
    "FILLER_182_3970",
    "FILLER_182_3978",
    "FILLER_182_3986",
    "FILLER_182_3994",
    "FILLER_182_4002",
    "FILLER_185_2377",
    "FILLER_185_2385",
    "FILLER_186_3671",
    "FILLER_186_3675",
    "FILLER_186_3685",
    "FILLER_186_3689",
    "FILLER_187_2421",
    "FILLER_191_1957",
    "FILLER_192_1939",
    "FILLER_192_1947",
    "FILLER_192_1951",
    "FILLER_210_3687",
    "FILLER_210_3691",
    "FILLER_211_3650",
    "FILLER_211_3658",
    "FILLER_211_3662",
    "FILLER_271_4112",
    "FILLER_271_4116",
    "FILLER_271_4118",
    "FILLER_272_4108",
    "FILLER_272_4116",
    "FILLER_272_4120",
    "FILLER_274_2680",
    "FILLER_274_2684",
    "FILLER_274_2695",
    "FILLER_274_3767",
    "FILLER_274_3775",
    "FILLER_274_3779",
    "FILLER_275_4098",
    "FILLER_275_4106",
    "FILLER_275_4110",
    "FILLER_275_4112",
    "FILLER_276_4098",
    "FILLER_276_4106",
    "FILLER_306_2792",
    "FILLER_306_2796",
    "FILLER_306_2798",
    "FILLER_398_4645",
    "FILLER_398_4649",
    "FILLER_398_4651",
    "FILLER_49_2220",
    "FILLER_49_2228",
    "FILLER_49_2236",
    "FILLER_49_2244",
    "FILLER_49_2252",
    "FILLER_49_2260",
    "FILLER_49_2268",
    "FILLER_49_2276",
    "FILLER_49_2284",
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
