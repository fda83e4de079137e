"""Signals of release 2.0's layout that the restart count takes, and its joining points in the read
data, for scripts/metal_nets.py."""

# spare groups of the change, their places in um (views/murnau_csw_spares.csv)
GROUP_25 = (496, 903)
GROUP_44 = (640, 1029)
GROUP_51 = (652, 938)

STATUS_WORD = 0x102


def signals(h):
    register = h["register"]
    port = h["port"]
    select = h["select"]
    equals = h["equals"]

    # The internal reset, after the test-mode select that gives scan the pin's reset: a copy taken
    # before the select would reset the new flops from a scan flop while the chains shift.
    hrst_n = select(port("test_mode"), port("hresetn"), register("ahb_regs.reset_synchronizer.released$_DFF_PN0_"))

    # the transfer decision of ahb_regs, as its read data register loads
    held = register("ahb_regs.held$_DFF_PN0_")
    start = port("ahb_sel") & port("ahb_trans[1]") & port("ahb_ready")
    decide = hrst_n & (held | start)
    word = [select(held, register(f"ahb_regs.held_word[{index}]$_DFFE_PP_"), port(f"ahb_addr[{index + 2}]"))
            for index in range(10)]
    write = select(held, register("ahb_regs.held_write$_DFFE_PP_"), port("ahb_write"))
    read_load = decide & ~write
    status_read = read_load & equals(word, STATUS_WORD)

    # values that make a STATUS read, for the simulation's bias
    read_bias = {("register", "ahb_regs.reset_synchronizer.released$_DFF_PN0_"): 1, ("port", "test_mode"): 0,
                 ("register", "ahb_regs.held$_DFF_PN0_"): 0,
                 ("port", "ahb_sel"): 1, ("port", "ahb_trans[1]"): 1, ("port", "ahb_ready"): 1,
                 ("port", "ahb_write"): 0}
    for index in range(10):
        read_bias[("port", f"ahb_addr[{index + 2}]")] = STATUS_WORD >> index & 1

    core_reset = register("core_clock_ctrl.core_reset_sync.q$_DFF_P_")

    found = {
        "core_reset": {"function": core_reset, "near": GROUP_51, "polarity": "equal"},
        "core_reset_n": {"function": core_reset, "near": GROUP_51, "polarity": "complement"},
        "status_word": {"function": equals(word, STATUS_WORD), "near": GROUP_25, "bias": read_bias,
                         "polarity": "equal"},
        "read_load_n": {"function": read_load, "near": GROUP_25, "bias": read_bias, "polarity": "complement"},
        "hrst_n_44": {"function": hrst_n, "near": GROUP_44, "polarity": "equal"},
        "hrst_n_51": {"function": hrst_n, "near": GROUP_51, "polarity": "equal"},
    }

    # At each joining point the new term forces the gate input that sets the read data bit: to 1
    # through a spare a21o_1, or a mux2_1 and an or2_1, and to 0 through a spare o21a_1.
    joins = {
        "rdata4": {"register": "ahb_regs.ahb_rdata[4]$_DFFE_PP0P_", "condition": status_read, "pin": ("_32708_", "B1", 1)},
        "rdata5": {"register": "ahb_regs.ahb_rdata[5]$_DFFE_PP0P_", "condition": status_read, "pin": ("_32717_", "B2", 1)},
        "rdata6": {"register": "ahb_regs.ahb_rdata[6]$_DFFE_PP0P_", "condition": status_read, "pin": ("_32985_", "A1", 0)},
        "rdata7": {"register": "ahb_regs.ahb_rdata[7]$_DFFE_PP0P_", "condition": status_read, "pin": ("_32993_", "B1", 1)},
    }
    return found, joins
