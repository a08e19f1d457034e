messages_faults := 1 2 3 4 5 6 7 8 9
pipeline_faults := 1 2 3 4 5 6 7

.PHONY: model model-faults

model:
	model/check.sh model/messages.m messages 0 pass
	model/check.sh model/pipeline.m pipeline 0 pass

model-faults:
	for fault in $(messages_faults); do model/check.sh model/messages.m messages-fault-$$fault $$fault fail || exit 1; done
	for fault in $(pipeline_faults); do model/check.sh model/pipeline.m pipeline-fault-$$fault $$fault fail || exit 1; done
