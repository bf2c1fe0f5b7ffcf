# Registers of u_estimator that the patch changes, adds or removes
# kind     register                        reason
changed    u_estimator/no_estimate[5]      the no-estimate flag now starts at stage 5 from m2_zero alone, without the lock state
changed    u_estimator/no_estimate[20]     a noise term at or below zero gives no estimate
changed    u_estimator/margin_s28[0]       bit 0 of a valid margin is the lock state of the parked record
changed    u_estimator/margin_s28[1]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[2]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[3]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[4]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[5]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[6]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[7]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[8]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[9]       the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[10]      the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[11]      the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[12]      the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[13]      the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[14]      the margin is rounded half-up to 1/128 dB in bits 15:1
changed    u_estimator/margin_s28[15]      the margin is rounded half-up to 1/128 dB in bits 15:1
new        u_estimator/g_slot[0].held[25]  lock state parked with the carrier and requirement in slot 0
new        u_estimator/g_slot[1].held[25]  lock state parked in slot 1
new        u_estimator/g_slot[2].held[25]  lock state parked in slot 2
new        u_estimator/g_slot[3].held[25]  lock state parked in slot 3
new        u_estimator/g_slot[4].held[25]  lock state parked in slot 4
new        u_estimator/g_slot[5].held[25]  lock state parked in slot 5
new        u_estimator/g_slot[6].held[25]  lock state parked in slot 6
new        u_estimator/g_slot[7].held[25]  lock state parked in slot 7
new        u_estimator/g_slot[8].held[25]  lock state parked in slot 8
new        u_estimator/g_slot[9].held[25]  lock state parked in slot 9
new        u_estimator/g_slot[10].held[25] lock state parked in slot 10
new        u_estimator/g_slot[11].held[25] lock state parked in slot 11
new        u_estimator/g_slot[12].held[25] lock state parked in slot 12
new        u_estimator/g_slot[13].held[25] lock state parked in slot 13
removed    u_estimator/no_estimate[1]      the lock state no longer enters the no-estimate pipeline
removed    u_estimator/no_estimate[2]      the lock state no longer enters the no-estimate pipeline
removed    u_estimator/no_estimate[3]      the lock state no longer enters the no-estimate pipeline
removed    u_estimator/no_estimate[4]      the lock state no longer enters the no-estimate pipeline
