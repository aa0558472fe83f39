#!/usr/bin/env python3
# =============================================================================
# check_boot_image.py : boot options of a packed ECP5 image
# =============================================================================
"""Check that a packed image carries the boot options of the flash layout.

The image is unpacked with ecpunpack. Its verbose log gives the commands
ahead of the configuration frames (SPI mode, control register 0 with its
master clock code, compression, device ID), and the unpacked configuration
gives the BOOTADDR word of tile EFB1_PICB1, which holds address bits 23:16 of
the next image. Any log line that is not understood fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

LFE5U_85F_IDCODE = 0x41113043

# Control register 0 bit that ecppack sets with --bootaddr (multiple boot)
MULTIBOOT_FLAG = 0x00100000

# Master clock codes that ecppack ORs into control register 0 bits 5:0 for
# each --freq value. An image packed without --freq keeps code 0x00, the same
# as 2.4 MHz.
MCLK_FIELD = 0x3F
MCLK_CODES = {
    "2.4":  0x00,
    "4.8":  0x01,
    "9.7":  0x20,
    "19.4": 0x30,
    "38.8": 0x38,
    "62.0": 0x3B,
}

LOG_LINES = [
    ("size", re.compile(r"^bitstream size: (\d+) bits$")),
    ("spimode", re.compile(r"^bitstream: SPI Mode (\S+)$")),
    ("reset_crc", re.compile(r"^bitstream: reset crc$")),
    ("idcode", re.compile(r"^bitstream: device ID: 0x([0-9a-f]{8})$")),
    ("control0", re.compile(r"^bitstream: set control reg 0 to 0x([0-9a-f]{8})$")),
    ("init_address", re.compile(r"^bitstream: init address$")),
    ("dictionary", re.compile(r"^bitstream: write compression dictionary:( 0x[0-9a-f]{2}){8}$")),
    ("compressed", re.compile(r"^bitstream: Compressed bitstream found$")),
    ("settings", re.compile(r"^bitstream: settings: [0-9a-f]+ [0-9a-f]+ [0-9a-f]+$")),
    ("frames", re.compile(r"^bitstream: reading (\d+) config frames \(with \d+ dummy bytes\)$")),
    ("usercode", re.compile(r"^bitstream: set USERCODE to 0x[0-9a-f]{8}$")),
    ("done", re.compile(r"^bitstream: program DONE$")),
]


def parse_log(text):
    found = {}
    errors = []
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        for name, pattern in LOG_LINES:
            match = pattern.match(line)
            if match:
                found.setdefault(name, []).append(match.group(1) if match.groups() else "")
                break
        else:
            errors.append(f"unparsed ecpunpack line: {line}")
    return found, errors


def boot_address(config_text):
    """Return BOOTADDR bits 23:16 from an unpacked configuration, or None."""
    tile = None
    value = None
    seen_tile = False
    for line in config_text.splitlines():
        if line.startswith(".tile "):
            tile = line.split(":")[-1].strip()
            if tile == "EFB1_PICB1":
                seen_tile = True
            continue
        if tile == "EFB1_PICB1" and line.startswith("word: BOOTADDR "):
            bits = line.split()[2]
            if not re.fullmatch(r"[01]{8}", bits):
                raise ValueError(f"bad BOOTADDR word: {line}")
            value = int(bits, 2)
    if not seen_tile:
        return None
    return 0 if value is None else value


def check(bit_path, bootaddr, spimode, compressed, freq):
    errors = []
    with tempfile.TemporaryDirectory() as work:
        config_path = os.path.join(work, "unpacked.config")
        try:
            run = subprocess.run(["ecpunpack", "-v", bit_path, config_path],
                                 capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"ecpunpack did not run: {error}"], {}
        if run.returncode != 0:
            return [f"ecpunpack failed ({run.returncode}): {run.stderr.strip()[-200:]}"], {}
        found, errors = parse_log(run.stdout + run.stderr)
        try:
            with open(config_path) as handle:
                next_block = boot_address(handle.read())
        except (OSError, ValueError) as error:
            return errors + [f"unpacked configuration unreadable: {error}"], found

    figures = {}
    for name in ("idcode", "control0", "done", "frames"):
        if len(found.get(name, [])) != 1:
            errors.append(f"expected one '{name}' command, found {len(found.get(name, []))}")
    if errors:
        return errors, figures

    idcode = int(found["idcode"][0], 16)
    control0 = int(found["control0"][0], 16)
    figures["device ID"] = f"0x{idcode:08x}"
    figures["control register 0"] = f"0x{control0:08x}"
    figures["master clock code"] = f"0x{control0 & MCLK_FIELD:02x}"
    figures["SPI mode"] = found.get("spimode", ["(none)"])[0]
    figures["compressed"] = "yes" if "compressed" in found else "no"
    figures["next boot address"] = "(no EFB1_PICB1 tile)" if next_block is None \
        else f"0x{next_block << 16:06x}"

    if idcode != LFE5U_85F_IDCODE:
        errors.append(f"device ID 0x{idcode:08x} is not the LFE5U-85F (0x{LFE5U_85F_IDCODE:08x})")
    if not control0 & MULTIBOOT_FLAG:
        errors.append("multiple boot is not enabled in control register 0")
    if freq is not None and control0 & MCLK_FIELD != MCLK_CODES[freq]:
        errors.append(f"master clock code 0x{control0 & MCLK_FIELD:02x} in control register 0, "
                      f"expected 0x{MCLK_CODES[freq]:02x} for {freq} MHz")
    if next_block is None:
        errors.append("tile EFB1_PICB1 missing from the unpacked configuration")
    elif next_block << 16 != bootaddr:
        errors.append(f"next boot address 0x{next_block << 16:06x}, expected 0x{bootaddr:06x}")
    if spimode and found.get("spimode", [None])[0] != spimode:
        errors.append(f"SPI mode {found.get('spimode', ['(none)'])[0]}, expected {spimode}")
    if compressed and "compressed" not in found:
        errors.append("image is not compressed")
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bit", help="packed image (.bit)")
    parser.add_argument("--bootaddr", required=True, type=lambda text: int(text, 0),
                        help="expected next boot address (64 KB aligned)")
    parser.add_argument("--spimode", help="expected SPI mode command")
    parser.add_argument("--compressed", action="store_true", help="image must be compressed")
    parser.add_argument("--freq", choices=sorted(MCLK_CODES, key=float),
                        help="expected configuration clock in MHz, as given to ecppack")
    args = parser.parse_args()

    if args.bootaddr & 0xFFFF or not 0 <= args.bootaddr < 1 << 24:
        sys.exit(f"check_boot_image: bad expected boot address 0x{args.bootaddr:x}")
    if not os.path.isfile(args.bit):
        print(f"{args.bit}: FAIL, no such file")
        return 1

    errors, figures = check(args.bit, args.bootaddr, args.spimode, args.compressed,
                            args.freq)
    for name, value in figures.items():
        print(f"  {name:<20} {value}")
    for error in errors:
        print(f"  FAIL {error}")
    print(f"{args.bit}: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
