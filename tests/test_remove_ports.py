import subprocess
import sys

NETLIST = """module block (clk,
    d,
    q,
    scan_out);
 input clk;
 input d;
 output q;
 output [1:0] scan_out;

 BUFx2_ASAP7_75t_R u_0 (.A(d), .Y(q));
 BUFx2_ASAP7_75t_R u_1 (.A(d), .Y(scan_out[0]));
endmodule
"""


def run(tmp_path, *ports):
    source = tmp_path / "net.v"
    source.write_text(NETLIST)
    target = tmp_path / "out.v"
    options = [word for port in ports for word in ("--port", port)]
    result = subprocess.run([sys.executable, "tools/equiv/remove_ports.py", str(source), str(target), "--top", "block",
                             *options], capture_output=True, text=True)
    return result, target


def test_port_becomes_a_wire(tmp_path):
    result, target = run(tmp_path, "scan_out")
    assert result.returncode == 0
    text = target.read_text()
    assert "module block (clk,\n    d,\n    q);" in text
    assert " wire [1:0] scan_out;" in text
    assert ".Y(scan_out[0])" in text


def test_unknown_port_is_refused(tmp_path):
    result, _ = run(tmp_path, "scan_in")
    assert result.returncode != 0
