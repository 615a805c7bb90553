# Register protocol cases

Each file is one case for the register-bus testbench. The testbench plays the host and the network, drives the resets, and compares every datagram that leaves the target with the expected one. Every case starts with the image just out of its power-up reset, so the target is unsynchronized with expected ID 1 and no kept response.

A case is a list of events, one a line, carried out in order. Text after `#` is a comment. A datagram sent by the host stays in flight until a `deliver` or `lose` event names it, so the order of delivery is set by the case, not by the order of sending. Every response from the target is checked. Where a comment says that a response is lost, the host then acts as if it had not arrived.

## Events

| Event | Meaning |
|---|---|
| `send NAME PACKET` | the host sends a datagram, called NAME in later events |
| `dup NAME COPY` | the network duplicates datagram NAME in flight, the copy is called COPY |
| `lose NAME` | the network loses datagram NAME |
| `deliver NAME` | datagram NAME reaches the target now |
| `deliver NAME during NAME2` | NAME reaches the target while packet NAME2 is still in its execute stage |
| `deliver NAME during pulse` | NAME reaches the target so that its first register access falls within a reset pulse armed by the reset request register |
| `deliver NAME after pulse` | NAME reaches the target so that its first register access reaches the slave in the first processing cycle after that pulse has ended |
| `expect RESPONSE` | the next datagram from the target is RESPONSE |
| `expect none` | no datagram leaves the target before the next event, checked over 100 us |
| `reset DOMAIN` | the domain's PLL unlocks and locks again, between packets |
| `reset DOMAIN during NAME word K` | the same, while the K-th register access (from 1) of packet NAME is on the crossing |
| `wait pulse` | the pulses armed by the reset request register have been issued and have ended |
| `quiet` | the host's quiet time passes, and every datagram still in flight is lost |
| `advance N` | the host sends `control id=E read scratch` for E up to N - 1, each delivered and answered, so that the target expects N (IDs wrap as in the protocol, so `advance 1` runs up to 65,535) |

Domains are `ethernet` (RGMII transmit and receive) and `processing`. Events on ethernet resets include the loss of everything in flight inside the target.

## Packets and responses

| Form | Meaning |
|---|---|
| `control id=N T; T; ...` | control packet with packet ID N and transactions T in order |
| `status` | status request, 16 words |
| `resend id=N` | re-send request for the response of packet N |
| `response id=N R; R; ...` | response to a control packet, one result R per transaction header returned |
| `status-reply next=N reset=B unsynchronized=B processing=C` | status reply with next expected ID N, the two flags of word 4 and the processing reset count C of word 7 |

| Transaction | Result in a response |
|---|---|
| `write REG V` | `write ok` or `write bus-error words=K` |
| `read REG` | `read ok V` or `read bus-error words=K` |
| `write-block REG V,V,...` (incrementing) | `write ok` |
| `write-port REG V,V,...` (non-incrementing) | `write ok` |
| `read-port REG COUNT` (non-incrementing) | `read ok V,V,...` |

A value list `V*K` stands for K words of value V. REG is a register name from the register map. `scratch` stands for any read-write register of the processing domain without side effects, whose reset value is 0. `reset_request` is the reset request register of the register protocol, and its value is written as the list of bits set (`reset_request processing`).

## Cases

| File | What it checks | Found by |
|---|---|---|
| `retry_replayed.txt` | a retry gets the kept response and is not executed again | planted fault in the message model |
| `retry_during_execution.txt` | a retry that arrives while its first copy executes waits and is replayed | pipeline model cover |
| `next_during_execution.txt` | the next ID is executed and an older one dropped while a packet executes | planted fault in the pipeline model (no bypass) |
| `status_behind_long_packet.txt` | a status request behind a packet of 260 words in execution is answered ahead of that packet's response, with the packet counted as executed | a case at the pins, whose status reply left only after the long packet's response |
| `id0_back_to_back.txt` | two ID 0 packets back to back each get their own response | planted fault in the pipeline model (execute beside commit) |
| `retry_after_ethernet_reset.txt` | after a reset no numbered packet executes before a status request is answered | planted fault in the message model |
| `stale_status_after_reset.txt` | why the host waits a second quiet time after the status reply | counterexample of the message model |
| `fetch_after_status.txt` | a packet shown executed is fetched by re-send request, which never executes | counterexample of the message model |
| `stale_retry_after_wrap.txt` | why a datagram must not live while the IDs come round | counterexample of the message model |
| `id_wrap.txt` | ID 65,535 is followed by 1, ID 0 leaves the state alone | ID rules |
| `reset_processing_by_register.txt` | a processing reset written by register acts after its response, and the bus works in the first cycle after it | reset-by-register case, and planted fault in the pipeline model (reset bit in the slave) |
| `reset_ethernet_by_register.txt` | an Ethernet reset written by register acts after its response | planted fault in the message model |
| `processing_reset_mid_access.txt` | a processing reset during an access gives a bus error and the bus recovers | planted faults in the pipeline model |
| `processing_reset_before_read.txt` | the status reply counts a processing reset that cleared a written value | counterexample of the message model |
| `resync_after_host_restart.txt` | a restarted host gets back in step, its old packet executing during the quiet time | resync case |
| `resync_after_target_reset.txt` | a host at ID 1,000 gets back in step after a target reset | failing case of the design review |
| `reset_during_settle.txt` | a reset between status reply and the next packet leads to a second resynchronization | counterexample of the message model |
