# Clock targets of the design, with the core clock read from the PLL source
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLL_SOURCE = os.path.join(ROOT, "rtl", "top", "castle_pll.v")


def core_mhz(path=PLL_SOURCE):
    """Frequency of core_clk in MHz from the FREQUENCY_PIN_CLKOS2 attribute of the PLL."""
    with open(path) as handle:
        match = re.search(r'FREQUENCY_PIN_CLKOS2\s*=\s*"([0-9.]+)"', handle.read())
    if not match:
        raise SystemExit("clock_targets: no FREQUENCY_PIN_CLKOS2 in %s" % path)
    return float(match.group(1))


def targets_mhz():
    return {"sys_clk": 125.0, "core_clk": core_mhz(), "sdram_forward_clk": 125.0, "tx_clk90": 125.0,
            "corr_rgmii_rxc": 125.0, "host_rgmii_rxc": 125.0}
