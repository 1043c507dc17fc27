#!/usr/bin/env python3
"""The endpoint table against made-up lists: a good one must give its counts, and bad ones must fail."""
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
HEADING = '# endpoint startpoint start_master slack_ns; slow corner, ideal clocks, below 0.3 ns\n'
GOOD = HEADING + (
    'u_core.u_siso.u_soft0.rdata[20]$_DFF_P_/D u_core.u_siso.u_soft0.u_macro/A_DOUT[20] RM_IHPSG13_1P_256x32_c2_bm_bist 0.2004\n'
    'u_core.u_engine.u_twiddle_mult.gen_two.gen_lane[1].u_mult.imag_part[26]$_DFF_P_/D u_core.u_engine.pipe_valid[3]$_DFF_PN0_/Q sg13g2_sdfrbpq_2 0.2999\n'
    'u_core.u_engine.sum_im[56]$_DFF_P_/D u_core.u_engine.x/Q sg13g2_sdfrbpq_1 0.2782\n'
    'u_core.u_bin.u_pipeline.z_out[0]/D u_core.u_bin.u_pipeline.unbiased_re[1]/Q sg13g2_sdfrbpq_1 0.1000\n'
    'u_core.u_sequencer.state[0]/D u_core.u_sequencer.count[1]/Q sg13g2_sdfrbpq_1 0.3000\n')
CASES = {
    'slack over the bound': GOOD + 'u_core.u_bin.a/D u_core.u_bin.b/Q sg13g2_sdfrbpq_1 0.3500\n',
    'unreadable line': GOOD + 'u_core.u_bin.a/D 0.1\n',
    'no heading': GOOD[len(HEADING):],
    'slack not a number': GOOD + 'u_core.u_bin.a/D u_core.u_bin.b/Q sg13g2_sdfrbpq_1 none\n',
}
EXPECTED_ROWS = ['SISO decoder      1', 'transform engine              1           1', 'per-bin unit                  1',
                 'pass sequencer                                      1', 'all               1           2           1         1        5']


def run(text, work):
    path = work / 'endpoints.txt'
    path.write_text(text)
    return subprocess.run([sys.executable, str(HERE / 'endpoint_count.py'), str(path), '--below', '0.3'],
                          capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        good = run(GOOD, work)
        missing = [row for row in EXPECTED_ROWS if row not in good.stdout]
        if good.returncode != 0 or missing:
            print('FAIL good list: exit %d, rows missing %s\n%s%s' % (good.returncode, missing, good.stdout, good.stderr))
            failures += 1
        else:
            print('PASS good list')
        for name, text in CASES.items():
            result = run(text, work)
            if result.returncode == 0:
                print('FAIL %s: accepted\n%s' % (name, result.stdout))
                failures += 1
            else:
                print('PASS %s: %s' % (name, (result.stderr or result.stdout).strip().splitlines()[-1]))
    print('%d failed' % failures)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
